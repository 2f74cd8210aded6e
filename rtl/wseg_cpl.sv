// Completion queue
module wseg_cpl
  import wseg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        err_valid,
  // Bits [63:50] are reserved and always zero, so they are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] err_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        err_ready,
  input  logic        done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] done_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done_ready,
  output logic        cpl_valid,
  output logic [63:0] cpl_data,
  input  logic        cpl_ready
);

  localparam int DEPTH = 16;

  logic [49:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  logic        err_push;
  logic        done_push;
  logic        pop;
  logic [3:0]  done_pointer;

  // Take both sources while two entries are free
  assign err_ready  = count <= 5'd14;
  assign done_ready = count <= 5'd14;
  assign err_push   = err_valid && err_ready;
  assign done_push  = done_valid && done_ready;

  assign done_pointer = write_pointer + {3'd0, err_push};

  // Store the pushed completions
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (err_push && write_pointer == 4'(i)) begin
        entry[i] <= err_data[49:0];
      end else if (done_push && done_pointer == 4'(i)) begin
        entry[i] <= done_data[49:0];
      end
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, err_push} + {3'd0, done_push};
      read_pointer  <= read_pointer + {3'd0, pop};
      count         <= count + {4'd0, err_push} + {4'd0, done_push} - {4'd0, pop};
    end
  end

  // Three slots in rotation, as at the descriptor ports: the head is
  // offered, the slot behind it is filled from the queue, and the slot
  // before it keeps the last transfer. The head pointer has no reset, so
  // the port keeps its last transfer through a core reset. Code 3 counts
  // as slot 0.
  logic [2:0]       slot_valid;
  logic [2:0][49:0] slot_data;
  logic [1:0]       head_q;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       shown;
  logic             fire;

  always_comb begin
    case (head_q)
      2'd1: head = 2'd1;
      2'd2: head = 2'd2;
      default: head = 2'd0;
    endcase
  end

  assign tail = slot_valid[head] ? slot_after(head) : head;
  assign pop = count != 5'd0 && !(slot_valid[head] && slot_valid[slot_after(head)]);
  assign cpl_valid = slot_valid[head] && port_enable;
  assign shown = cpl_valid ? head : slot_before(head);
  assign fire = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    head_q <= fire ? slot_after(head) : head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (pop && tail == 2'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (fire && head == 2'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (pop && tail == 2'(slot)) begin
        slot_data[slot] <= entry[read_pointer];
      end
    end
  end

  assign cpl_data = {14'd0, slot_data[shown]};

endmodule
