// Wainwright-SEG testbench model
package wseg_tb_pkg;

  // Keep the stimulus generator apart from $urandom, so that a run gives the
  // same traffic whatever seed the simulator starts with.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int k = 0; k < 8; k++) value[64*k +: 64] = next();
      return value;
    endfunction
  endclass

  typedef struct packed {
    bit [511:0] data;
    bit         last;
    bit [7:0]   mark;
  } wr_beat_t;

  typedef struct packed {
    bit [255:0] data;
    bit [7:0]   mark;
  } rr_beat_t;

  typedef struct packed {
    bit [3:0]       opcode;
    bit [3:0]       sge_count;
    bit [9:0]       qp;
    bit [31:0]      wr_id;
    bit [31:0]      stag;
    bit [63:0]      tagged_offset;
    bit [7:0][63:0] address;
    bit [7:0][23:0] length;
  } request_t;

  // Build work requests and read responses, and turn them into beats.
  class request_maker;
    random_source stimulus;
    bit [31:0]    wr_id_next;

    function new(random_source source);
      stimulus = source;
      wr_id_next = 32'h1000_0000;
    endfunction

    // Split total bytes over count SGEs of at least one byte each.
    function request_t make(int opcode, int qp, int count, longint total);
      request_t request;
      longint left;
      longint share;
      request = '0;
      request.opcode = 4'(opcode);
      request.sge_count = 4'(count);
      request.qp = 10'(qp);
      request.wr_id = wr_id_next;
      wr_id_next++;
      request.stag = 32'(stimulus.next());
      request.tagged_offset = stimulus.chance(10) ? 64'hffff_ffff_ffff_f000 + 64'(stimulus.range(0, 4095)) : stimulus.next();
      left = total;
      for (int k = 0; k < count && k < 8; k++) begin
        if (k == count - 1 || k == 7) share = left;
        else share = 1 + longint'(stimulus.range(0, int'(left - (count - k))));
        if (share < 1) share = 1;
        request.length[k] = 24'(share);
        left -= share;
        request.address[k] = stimulus.chance(5) ? 64'hffff_ffff_ffff_ff00 + 64'(stimulus.range(0, 255)) : stimulus.next();
      end
      return request;
    endfunction

    // Beats of a request; last_at moves wr_last, extra adds beats. Reserved
    // fields and unused entries carry random bits unless plain is set.
    function void beats(request_t request, int last_at, int extra, bit [7:0] mark, bit plain, ref wr_beat_t target [$]);
      wr_beat_t list [$];
      wr_beat_t beat;
      int count;
      int scatter;
      int index;
      beat.data = plain ? 512'h0 : stimulus.wide();
      beat.data[3:0] = request.opcode;
      beat.data[7:4] = request.sge_count;
      beat.data[17:8] = request.qp;
      beat.data[63:32] = request.wr_id;
      beat.data[95:64] = request.stag;
      beat.data[159:96] = request.tagged_offset;
      beat.last = 0;
      beat.mark = mark;
      list.push_back(beat);
      count = int'(request.sge_count);
      scatter = count > 8 ? 0 : (count + 3) / 4;
      for (int b = 0; b < scatter; b++) begin
        beat.data = plain ? 512'h0 : stimulus.wide();
        for (int k = 0; k < 4; k++) begin
          index = 4 * b + k;
          if (index < count) begin
            beat.data[128 * k +: 64] = request.address[index];
            beat.data[128 * k + 64 +: 24] = request.length[index];
          end else if (stimulus.chance(50)) begin
            beat.data[128 * k + 64 +: 24] = 0;
          end
        end
        list.push_back(beat);
      end
      for (int e = 0; e < extra; e++) begin
        beat.data = stimulus.wide();
        list.push_back(beat);
      end
      if (last_at < 0) last_at = list.size() - 1;
      foreach (list[i]) begin
        list[i].last = (i == last_at);
        if (i <= last_at) target.push_back(list[i]);
      end
    endfunction

    function rr_beat_t read_response(int qp, longint length, bit [7:0] mark);
      rr_beat_t beat;
      beat.data = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
      beat.data[9:0] = 10'(qp);
      beat.data[63:32] = wr_id_next;
      wr_id_next++;
      beat.data[223:160] = stimulus.chance(5) ? 64'hffff_ffff_ffff_fe00 : stimulus.next();
      beat.data[255:224] = 32'(length);
      beat.mark = mark;
      return beat;
    endfunction
  endclass

  // message as seen by the model, with its cutting state
  typedef struct packed {
    bit [31:0]      serial;
    bit [9:0]       qp;
    bit             read_response;
    bit [3:0]       opcode;
    bit [31:0]      wr_id;
    bit [31:0]      stag;
    bit [63:0]      tagged_offset;
    bit [3:0]       sge_count;
    bit [7:0][63:0] address;
    bit [7:0][31:0] length;
    bit             port;
    bit [15:0]      mulpdu;
    bit [31:0]      msn;
    bit [3:0]       index;
    bit [31:0]      offset;
    bit [63:0]      sent;
    bit             cut_done;
    bit [63:0]      last_edge;
  } message_t;

  function automatic bit tagged_message(message_t m);
    return m.read_response || m.opcode == 2;
  endfunction

  function automatic bit [63:0] completion_word(message_t m, int status);
    bit [63:0] word;
    word = '0;
    word[31:0] = m.wr_id;
    word[41:32] = m.qp;
    word[45:42] = m.read_response ? 4'd4 : m.opcode;
    word[49:46] = 4'(status);
    return word;
  endfunction

  function automatic bit [3:0] rdmap_opcode(message_t m);
    if (m.read_response) return 4'd2;
    case (m.opcode)
      4'd0: return 4'd3;
      4'd1: return 4'd5;
      default: return 4'd0;
    endcase
  endfunction

  // Cut the next segment of m and return its descriptor.
  function automatic bit [511:0] cut_segment(inout message_t m);
    bit [511:0] word;
    bit         is_tagged;
    int         header;
    int         room;
    int         payload;
    int         left;
    int         count;
    int         take;
    int         ulpdu;
    longint     window;
    longint     available;

    word = '0;
    is_tagged = tagged_message(m);
    header = is_tagged ? 14 : 18;
    room = int'(m.mulpdu) - header;
    if (room < 1) room = 1;

    // count bytes left in the four-entry window
    window = 0;
    for (int k = 0; k < 4; k++)
      if (int'(m.index) + k < int'(m.sge_count))
        window += longint'(m.length[int'(m.index) + k]) - (k == 0 ? longint'(m.offset) : 64'sd0);
    payload = (window < longint'(room)) ? int'(window) : room;

    // build the gather entries
    left = payload;
    count = 0;
    while (left > 0) begin
      available = longint'(m.length[m.index]) - longint'(m.offset);
      take = (available < longint'(left)) ? int'(available) : left;
      word[192 + 80 * count +: 64] = m.address[m.index] + 64'(m.offset);
      word[256 + 80 * count +: 16] = 16'(take);
      count++;
      left -= take;
      m.offset += 32'(take);
      if (m.offset == m.length[m.index]) begin
        m.index++;
        m.offset = 0;
      end
    end

    // fill the header fields
    ulpdu = header + payload;
    word[9:0] = m.qp;
    word[13:10] = rdmap_opcode(m);
    word[14] = is_tagged;
    word[15] = (m.index == m.sge_count);
    word[18:16] = 3'(count);
    word[20:19] = 2'((4 - (2 + ulpdu) % 4) % 4);
    word[47:32] = 16'(ulpdu);
    word[63:48] = 16'(payload);
    if (is_tagged) begin
      word[95:64] = m.stag;
      word[159:96] = m.tagged_offset + m.sent;
    end else begin
      word[127:96] = m.msn;
      word[159:128] = m.sent[31:0];
    end
    word[191:160] = m.wr_id;

    m.sent += 64'(payload);
    if (word[15]) m.cut_done = 1;
    return word;
  endfunction

  function automatic string describe_descriptor(bit [511:0] word);
    string text;
    text = $sformatf("qp %0d op %0d tagged %0d last %0d gathers %0d pad %0d mpa %0d payload %0d stag/qn %h to/msn-mo %h wr_id %h",
                     word[9:0], word[13:10], word[14], word[15], word[18:16], word[20:19], word[47:32], word[63:48],
                     word[95:64], word[159:96], word[191:160]);
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf(" [%h +%0d]", word[192 + 80 * k +: 64], word[256 + 80 * k +: 16])};
    if (word[31:21] != 0) text = {text, $sformatf(" reserved %h", word[31:21])};
    return text;
  endfunction

  function automatic string describe_completion(bit [63:0] word);
    return $sformatf("wr_id %h qp %0d opcode %0d status %0d reserved %h", word[31:0], word[41:32], word[45:42], word[49:46], word[63:50]);
  endfunction

  // One consistent history of a QP. Where an outcome is free, the scoreboard
  // keeps one world for each outcome and drops the worlds that the observed
  // outputs contradict.
  class world;
    bit [31:0] context_word [4];
    message_t  messages [2][$];
    bit [63:0] errors [$];
    bit        write_pending;
    int        write_word;
    bit [31:0] write_value;
    bit [31:0] read_values [$];
    bit [63:0] message_sum;

    function world copy();
      world other;
      other = new;
      other.context_word = context_word;
      other.messages[0] = messages[0];
      other.messages[1] = messages[1];
      other.errors = errors;
      other.write_pending = write_pending;
      other.write_word = write_word;
      other.write_value = write_value;
      other.read_values = read_values;
      other.message_sum = message_sum;
      return other;
    endfunction

    function bit same(world other);
      for (int k = 0; k < 4; k++)
        if (context_word[k] != other.context_word[k]) return 0;
      if (write_pending != other.write_pending) return 0;
      for (int port = 0; port < 2; port++) begin
        if (messages[port].size() != other.messages[port].size()) return 0;
        foreach (messages[port][i])
          if (messages[port][i] != other.messages[port][i]) return 0;
      end
      if (errors.size() != other.errors.size() || read_values.size() != other.read_values.size()) return 0;
      foreach (errors[i])
        if (errors[i] != other.errors[i]) return 0;
      foreach (read_values[i])
        if (read_values[i] != other.read_values[i]) return 0;
      return 1;
    endfunction

    // Worlds of one QP share each message's header by serial and differ in
    // the fields taken from the context, the cutting state and the order of
    // messages taken on one edge. A key covers these and the serial ahead of
    // the message in its queue. The sum of the keys is kept up to date, so a
    // signature costs no walk over the messages.
    function bit [63:0] message_key(message_t m, bit [31:0] ahead);
      bit [63:0] key;
      key = ({m.serial, m.msn} ^ {ahead, 32'h7f4a_7c15}) * 64'h0000_0100_0000_01b3;
      key = (key ^ {m.mulpdu, m.port, m.cut_done, m.index, m.offset[9:0], m.sent[31:0]}) * 64'h0000_0100_0000_01b3;
      key = (key ^ m.last_edge) * 64'h0000_0100_0000_01b3;
      return key ^ (key >> 29);
    endfunction

    function bit [63:0] signature();
      bit [63:0] key;
      key = {context_word[0], context_word[1]} ^ {context_word[3], context_word[2]} * 64'd31;
      key = (key ^ {write_pending, 31'(write_word), write_value}) * 64'h0000_0100_0000_01b3;
      key = (key ^ {32'(messages[0].size()), 32'(messages[1].size())}) * 64'h0000_0100_0000_01b3;
      key = (key ^ message_sum) * 64'h0000_0100_0000_01b3;
      foreach (errors[i]) key = (key ^ errors[i]) * 64'h0000_0100_0000_01b3;
      foreach (read_values[i]) key = (key ^ 64'(read_values[i])) * 64'h0000_0100_0000_01b3;
      return key;
    endfunction

    function bit idle();
      return empty() && !write_pending && read_values.size() == 0
             && context_word[0] == 0 && context_word[1] == 0 && context_word[2] == 0 && context_word[3] == 0;
    endfunction

    function void apply_write();
      context_word[write_word] = write_value;
      write_pending = 0;
    endfunction

    // Take one message at its acceptance; static_status holds the errors
    // that need no context.
    function void accept(message_t m, int static_status);
      int status;
      status = static_status;
      if (status == 0 && !context_word[0][0]) status = 5;
      if (status != 0) begin
        errors.push_back(completion_word(m, status));
        return;
      end
      m.port = context_word[0][1];
      m.mulpdu = context_word[0][31:16];
      if (!tagged_message(m)) begin
        m.msn = context_word[1];
        context_word[1] += 1;
      end
      message_sum += message_key(m, messages[m.port].size() > 0 ? messages[m.port][$].serial : 32'h0);
      messages[m.port].push_back(m);
    endfunction

    function int next_to_cut(int port);
      foreach (messages[port][i])
        if (!messages[port][i].cut_done) return i;
      return -1;
    endfunction

    function bit peek_descriptor(int port, output bit [511:0] word, output bit first);
      int position;
      message_t m;
      position = next_to_cut(port);
      word = '0;
      first = 0;
      if (position < 0) return 0;
      m = messages[port][position];
      first = (m.sent == 0 && m.index == 0 && m.offset == 0);
      word = cut_segment(m);
      return 1;
    endfunction

    // Take a descriptor; returns the message's serial, or -1 on a mismatch.
    function int take_descriptor(int port, bit [511:0] word, longint at_edge, output bit first);
      int position;
      message_t m;
      bit [511:0] expected;
      bit [31:0] ahead;
      first = 0;
      position = next_to_cut(port);
      if (position < 0) return -1;
      m = messages[port][position];
      first = (m.sent == 0 && m.index == 0 && m.offset == 0);
      expected = cut_segment(m);
      if (expected != word) return -1;
      if (m.cut_done) m.last_edge = 64'(at_edge);
      ahead = position > 0 ? messages[port][position - 1].serial : 32'h0;
      message_sum += message_key(m, ahead) - message_key(messages[port][position], ahead);
      messages[port][position] = m;
      return int'(m.serial);
    endfunction

    // Take a completion; returns 1 when this world expects it now.
    function bit take_completion(bit [63:0] word, longint at_edge);
      if (word[49:46] != 0) begin
        foreach (errors[i])
          if (errors[i] == word) begin
            errors.delete(i);
            return 1;
          end
        return 0;
      end
      for (int port = 0; port < 2; port++)
        if (messages[port].size() > 0)
          if (messages[port][0].cut_done && longint'(messages[port][0].last_edge) < at_edge && completion_word(messages[port][0], 0) == word) begin
            message_sum -= message_key(messages[port][0], 32'h0);
            if (messages[port].size() > 1)
              message_sum += message_key(messages[port][1], 32'h0) - message_key(messages[port][1], messages[port][0].serial);
            void'(messages[port].pop_front());
            return 1;
          end
      return 0;
    endfunction

    function bit empty();
      return messages[0].size() == 0 && messages[1].size() == 0 && errors.size() == 0;
    endfunction

    function int waiting(int port);
      return messages[port].size();
    endfunction
  endclass

  class scoreboard;
    world      worlds [1024][$];
    string     complaint;
    int        most_worlds;

    // ring access that may land among messages
    bit        write_open;
    bit        write_relevant;
    int        write_qp;
    longint    write_start;
    longint    answer_time;
    bit        write_uncertain;
    bit        read_open;
    int        read_qp;
    int        read_word;
    longint    read_start;

    function new();
      world fresh;
      for (int qp = 0; qp < 1024; qp++) begin
        fresh = new;
        worlds[qp].push_back(fresh);
      end
      write_open = 0;
      write_uncertain = 0;
      read_open = 0;
      answer_time = 64'h7fff_ffff_ffff_ffff;
    endfunction

    // Drop repeated worlds. Worlds are bucketed by signature and compared in
    // full only within a bucket, because a QP with a long backlog can hold
    // thousands of worlds of hundreds of messages while its ring writes wait
    // for descriptors to settle them.
    function void prune(int qp);
      world      kept [$];
      int        first [bit [63:0]];
      int        next_in_bucket [$];
      bit [63:0] key;
      bit        twin;
      int        at;
      if (worlds[qp].size() < 2) begin
        if (worlds[qp].size() > most_worlds) most_worlds = worlds[qp].size();
        return;
      end
      foreach (worlds[qp][i]) begin
        key = worlds[qp][i].signature();
        twin = 0;
        at = first.exists(key) ? first[key] : -1;
        while (at >= 0 && !twin) begin
          if (kept[at].same(worlds[qp][i])) twin = 1;
          at = next_in_bucket[at];
        end
        if (!twin) begin
          next_in_bucket.push_back(first.exists(key) ? first[key] : -1);
          first[key] = kept.size();
          kept.push_back(worlds[qp][i]);
        end
      end
      worlds[qp] = kept;
      if (kept.size() > most_worlds) most_worlds = kept.size();
    endfunction

    function bit [31:0] context_word(int qp, int word);
      return worlds[qp][0].context_word[word];
    endfunction

    function int world_count(int qp);
      return worlds[qp].size();
    endfunction

    // Messages accepted at one edge; two of one QP may be taken in either order.
    function void accept(message_t messages [$], int statuses [$], longint now);
      world result [$];
      world next [$];
      world branch;
      int   order [$];
      int   qps [$];
      bit   seen;
      bit   grew;
      foreach (messages[i]) begin
        seen = 0;
        foreach (qps[j])
          if (qps[j] == messages[i].qp) seen = 1;
        if (!seen) qps.push_back(messages[i].qp);
      end
      foreach (qps[n]) begin
        int qp;
        qp = qps[n];
        order = {};
        foreach (messages[j])
          if (messages[j].qp == qp) order.push_back(j);
        result = {};
        foreach (worlds[qp][w]) begin
          for (int turn = 0; turn < (order.size() > 1 ? 2 : 1); turn++) begin
            world line [$];
            line.push_back(order.size() > 1 ? worlds[qp][w].copy() : worlds[qp][w]);
            for (int step = 0; step < order.size(); step++) begin
              int pick;
              pick = (turn == 0) ? order[step] : order[order.size() - 1 - step];
              next = {};
              foreach (line[l]) begin
                if (write_open && !write_uncertain && write_qp == qp && now > answer_time && line[l].write_pending)
                  line[l].apply_write();
                if (write_open && write_relevant && write_qp == qp && now >= write_start && line[l].write_pending) begin
                  branch = line[l].copy();
                  branch.apply_write();
                  branch.accept(messages[pick], statuses[pick]);
                  note_read(branch, qp, now);
                  next.push_back(branch);
                end
                line[l].accept(messages[pick], statuses[pick]);
                note_read(line[l], qp, now);
                next.push_back(line[l]);
              end
              line = next;
            end
            foreach (line[l]) result.push_back(line[l]);
          end
        end
        // Worlds that only took the message stay apart, so skip the search.
        grew = result.size() != worlds[qp].size();
        worlds[qp] = result;
        if (grew || write_open) prune(qp);
      end
    endfunction

    function void note_read(world w, int qp, longint now);
      if (!read_open || read_qp != qp || now > answer_time) return;
      if (now >= read_start) w.read_values.push_back(w.context_word[read_word]);
      else begin
        w.read_values.delete();
        w.read_values.push_back(w.context_word[read_word]);
      end
    endfunction

    // Ring write to a context word, from the edge that takes its first beat.
    function void begin_write(int qp, int word, bit [31:0] value, longint start);
      bit branches;
      branches = (word == 1);
      if (word == 0)
        foreach (worlds[qp][i]) begin
          bit [31:0] old;
          old = worlds[qp][i].context_word[0];
          if (old[1:0] != value[1:0] || old[31:16] != value[31:16]) branches = 1;
        end
      foreach (worlds[qp][i]) begin
        worlds[qp][i].write_word = word;
        worlds[qp][i].write_value = value;
        worlds[qp][i].write_pending = 1;
      end
      write_open = 1;
      write_uncertain = 0;
      answer_time = 64'h7fff_ffff_ffff_ffff;
      write_relevant = branches;
      write_qp = qp;
      write_start = start;
    endfunction

    // The write's response: applied, or with sure set to 0 perhaps not.
    function void end_write(int qp, bit sure);
      world result [$];
      world branch;
      foreach (worlds[qp][i])
        if (worlds[qp][i].write_pending) begin
          if (!sure) begin
            branch = worlds[qp][i].copy();
            branch.write_pending = 0;
            result.push_back(branch);
          end
          worlds[qp][i].apply_write();
        end
      foreach (worlds[qp][i]) result.push_back(worlds[qp][i]);
      worlds[qp] = result;
      write_open = 0;
      prune(qp);
    endfunction

    // A response with status 0 has left ring_out: later messages see the access done.
    function void note_answer(longint now);
      answer_time = now;
    endfunction

    // A write refused by the node never lands.
    function void drop_write(int qp);
      foreach (worlds[qp][i]) worlds[qp][i].write_pending = 0;
      write_open = 0;
      prune(qp);
    endfunction

    function void begin_read(int qp, int word, longint start);
      foreach (worlds[qp][i]) begin
        worlds[qp][i].read_values.delete();
        worlds[qp][i].read_values.push_back(worlds[qp][i].context_word[word]);
      end
      read_open = 1;
      answer_time = 64'h7fff_ffff_ffff_ffff;
      read_qp = qp;
      read_word = word;
      read_start = start;
    endfunction

    // Keep the worlds in which the read could return data.
    function bit end_read(int qp, bit [31:0] data, output string allowed);
      world kept [$];
      bit found;
      allowed = "";
      foreach (worlds[qp][i]) begin
        found = 0;
        foreach (worlds[qp][i].read_values[k]) begin
          allowed = {allowed, $sformatf(" %h", worlds[qp][i].read_values[k])};
          if (worlds[qp][i].read_values[k] == data) found = 1;
        end
        if (found) kept.push_back(worlds[qp][i]);
      end
      read_open = 0;
      if (kept.size() == 0) return 0;
      worlds[qp] = kept;
      foreach (worlds[qp][i]) worlds[qp][i].read_values = {};
      prune(qp);
      return 1;
    endfunction

    function void lose_read();
      read_open = 0;
    endfunction

    // Core reset at E0 (time now): every message is dropped and every context reads 0.
    function void flush(longint now);
      world fresh;
      bit [31:0] values [$];
      bit answered;

      // An access whose response left ring_out before E0 was done before it.
      // Such a write is cleared with the rest, and such a read returns the
      // value from before the reset. An access still open at E0 may land
      // before or after the clear.
      answered = answer_time < now;
      write_uncertain = 1;
      for (int qp = 0; qp < 1024; qp++) begin
        if (worlds[qp].size() == 1 && worlds[qp][0].idle() && !(write_open && write_qp == qp) && !(read_open && read_qp == qp))
          continue;
        fresh = new;
        if (write_open && write_qp == qp && !answered) begin
          fresh.write_pending = 1;
          fresh.write_word = worlds[qp][0].write_word;
          fresh.write_value = worlds[qp][0].write_value;
        end
        if (read_open && read_qp == qp) begin
          values = {};
          if (!answered) values.push_back(32'h0);
          foreach (worlds[qp][i])
            foreach (worlds[qp][i].read_values[k]) values.push_back(worlds[qp][i].read_values[k]);
          fresh.read_values = values;
        end
        worlds[qp].delete();
        worlds[qp].push_back(fresh);
      end
    endfunction

    // Descriptor transferred on port; returns the message serial or -1.
    function int take_descriptor(int port, bit [511:0] word, longint at_edge, output bit first);
      world kept [$];
      int serial;
      int found;
      bit [511:0] expected;
      bit is_first;
      int qp;
      qp = word[9:0];
      found = -1;
      first = 0;
      foreach (worlds[qp][i]) begin
        serial = worlds[qp][i].take_descriptor(port, word, at_edge, is_first);
        if (serial >= 0) begin
          kept.push_back(worlds[qp][i]);
          found = serial;
          first = is_first;
        end
      end
      if (found < 0) begin
        complaint = "";
        foreach (worlds[qp][i])
          if (worlds[qp][i].peek_descriptor(port, expected, is_first))
            complaint = {complaint, $sformatf("\n    expected %s", describe_descriptor(expected))};
          else
            complaint = {complaint, $sformatf("\n    expected nothing on port %0d for qp %0d", port, qp)};
        return -1;
      end
      worlds[qp] = kept;
      return found;
    endfunction

    function bit take_completion(bit [63:0] word, longint at_edge);
      world kept [$];
      int qp;
      qp = word[41:32];
      foreach (worlds[qp][i])
        if (worlds[qp][i].take_completion(word, at_edge)) kept.push_back(worlds[qp][i]);
      if (kept.size() == 0) begin
        complaint = "";
        foreach (worlds[qp][i]) begin
          for (int port = 0; port < 2; port++)
            if (worlds[qp][i].messages[port].size() > 0)
              complaint = {complaint, $sformatf("\n    oldest on port %0d: %s, last descriptor %s", port,
                           describe_completion(completion_word(worlds[qp][i].messages[port][0], 0)),
                           worlds[qp][i].messages[port][0].cut_done ? "sent" : "not sent")};
          foreach (worlds[qp][i].errors[k])
            complaint = {complaint, $sformatf("\n    error completion %s", describe_completion(worlds[qp][i].errors[k]))};
        end
        return 0;
      end
      worlds[qp] = kept;
      prune(qp);
      return 1;
    endfunction

    // After draining: the QPs with messages not delivered in any world.
    function string undelivered();
      string text;
      text = "";
      for (int qp = 0; qp < 1024; qp++) begin
        if (!qp_empty(qp)) text = {text, $sformatf(" %0d", qp)};
        settle(qp);
      end
      return text;
    endfunction

    function bit qp_empty(int qp);
      foreach (worlds[qp][i])
        if (worlds[qp][i].empty()) return 1;
      return 0;
    endfunction

    // After draining, keep the world in which everything was seen.
    function void settle(int qp);
      world kept [$];
      foreach (worlds[qp][i])
        if (worlds[qp][i].empty()) kept.push_back(worlds[qp][i]);
      if (kept.size() > 0) worlds[qp] = kept;
      prune(qp);
    endfunction

    // Both resets: every context reads 0 and no ring access is pending.
    function void clear_contexts();
      write_open = 0;
      read_open = 0;
      for (int qp = 0; qp < 1024; qp++) begin
        foreach (worlds[qp][i]) begin
          for (int word = 0; word < 4; word++) worlds[qp][i].context_word[word] = 0;
          worlds[qp][i].write_pending = 0;
          worlds[qp][i].read_values.delete();
        end
        prune(qp);
      end
    endfunction

    function int waiting(int qp, int port);
      return worlds[qp][0].waiting(port);
    endfunction
  endclass

endpackage
