// Segmenter types and field positions
package wseg_pkg;

  // Message handle from the intake
  typedef struct packed {
    logic       port;
    logic       is_read;
    logic [7:0] slot;
    logic [9:0] qp;
  } handle_t;

  // Handle as a port queue keeps it
  typedef struct packed {
    logic       is_read;
    logic [7:0] slot;
    logic [9:0] qp;
  } queued_t;

  // Work request fields that a lane keeps
  typedef struct packed {
    logic [31:0] msn;
    logic [63:0] tagged_offset;
    logic [31:0] stag;
    logic [31:0] wr_id;
    logic [13:0] mulpdu;
    logic [3:0]  sge_count;
    logic [1:0]  opcode;
  } wqe_info_t;

  // Read response fields that a lane keeps
  typedef struct packed {
    logic [31:0] length;
    logic [63:0] source_address;
    logic [63:0] tagged_offset;
    logic [31:0] stag;
    logic [31:0] tag;
    logic [13:0] mulpdu;
  } rrq_info_t;

  // Scatter entry, the low 88 bits of a stored SGE
  typedef struct packed {
    logic [23:0] length;
    logic [63:0] address;
  } sge_t;

  // Work request opcodes
  localparam logic [1:0] OPCODE_SEND = 2'd0;
  localparam logic [1:0] OPCODE_SEND_SE = 2'd1;
  localparam logic [1:0] OPCODE_WRITE = 2'd2;

  // RDMAP opcodes of the descriptor
  localparam logic [2:0] RDMAP_WRITE = 3'd0;
  localparam logic [2:0] RDMAP_READ_RESPONSE = 3'd2;
  localparam logic [2:0] RDMAP_SEND = 3'd3;
  localparam logic [2:0] RDMAP_SEND_SE = 3'd5;

  // Header lengths in bytes
  localparam logic [13:0] HEADER_TAGGED = 14'd14;
  localparam logic [13:0] HEADER_UNTAGGED = 14'd18;

  // Descriptor without its constant bits. Lengths fit 14 bits because no
  // ULPDU exceeds the largest MULPDU (9,216).
  typedef struct packed {
    logic [3:0][13:0] gather_length;
    logic [3:0][63:0] gather_address;
    logic [31:0]      wr_id;
    logic [63:0]      offset;
    logic [31:0]      stag;
    logic [13:0]      payload;
    logic [13:0]      mpa_length;
    logic [1:0]       pad;
    logic [2:0]       gather_count;
    logic             last;
    logic [2:0]       opcode;
    logic [9:0]       qp;
  } segment_t;

  function automatic logic is_tagged(input logic [2:0] opcode);
    return opcode == RDMAP_WRITE || opcode == RDMAP_READ_RESPONSE;
  endfunction

  // Place a segment in the 512-bit descriptor
  function automatic logic [511:0] descriptor(input segment_t segment);
    logic [511:0] word;
    word = '0;
    word[9:0] = segment.qp;
    word[12:10] = segment.opcode;
    word[14] = is_tagged(segment.opcode);
    word[15] = segment.last;
    word[18:16] = segment.gather_count;
    word[20:19] = segment.pad;
    word[45:32] = segment.mpa_length;
    word[61:48] = segment.payload;
    word[95:64] = segment.stag;
    word[159:96] = segment.offset;
    word[191:160] = segment.wr_id;
    for (int k = 0; k < 4; k++) begin
      word[192 + 80 * k +: 64] = segment.gather_address[k];
      word[256 + 80 * k +: 14] = segment.gather_length[k];
    end
    return word;
  endfunction

endpackage
