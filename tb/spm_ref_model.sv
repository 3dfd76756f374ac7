package spm_ref_model;

  import spm_pkg::*;

  // REQUEST RECORD
  class request;
    int          port;
    logic [3:0]  op;
    logic [12:0] addr;
    logic [7:0]  be;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [5:0]  tag;
    longint      accepted = -1;      // clk edge of the transfer
    longint      responded = -1;
    bit          error;
    bit          writer;
    bit          loose;              // serialized against another port's writer in an unknown order
    int          version_index = -1; // version this writer produced
  endclass

  // ONE VALUE OF A WORD
  class word_version;
    logic [63:0] value;
    logic [7:0]  known;              // bytes whose value is known
    logic [63:0] alts[$];            // after a reset: the word holds one of these
    bit          loose;
    request      writer;             // null for the start value and reset values
  endclass

  class word_history;
    word_version versions[$];
    int          floor_index;        // first version that requests after the last reset can see
    int          writers_in_flight[NUM_PORTS];
  endclass

  // OPERATION SEMANTICS
  function automatic logic [63:0] atomic_result(logic [3:0] op, logic [63:0] old,
                                                logic [63:0] a, logic [63:0] b);
    case (op)
      OP_ADD:  return old + a;
      OP_SWAP: return a;
      OP_CAS:  return (old == a) ? b : old;
      OP_MIN:  return ($signed(old) < $signed(a)) ? old : a;
      OP_MAX:  return ($signed(old) > $signed(a)) ? old : a;
      OP_MINU: return (old < a) ? old : a;
      OP_MAXU: return (old > a) ? old : a;
      OP_AND:  return old & a;
      OP_OR:   return old | a;
      OP_XOR:  return old ^ a;
      default: return old;
    endcase
  endfunction

  function automatic bit is_writer_op(logic [3:0] op);
    return op >= OP_STORE && op <= OP_XOR;
  endfunction

  function automatic bit is_atomic_op(logic [3:0] op);
    return op >= OP_ADD && op <= OP_XOR;
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_LOAD:  return "LOAD";
      OP_STORE: return "STORE";
      OP_ADD:   return "ADD";
      OP_SWAP:  return "SWAP";
      OP_CAS:   return "CAS";
      OP_MIN:   return "MIN";
      OP_MAX:   return "MAX";
      OP_MINU:  return "MINU";
      OP_MAXU:  return "MAXU";
      OP_AND:   return "AND";
      OP_OR:    return "OR";
      OP_XOR:   return "XOR";
      default:  return $sformatf("OP%0d", op);
    endcase
  endfunction

  // REFERENCE MODEL
  class scratchpad_model;

    word_history words[int];
    logic [63:0] slot_table;         // as the port stage sees it
    int unsigned bank_count[NUM_BANKS];
    int unsigned error_count;
    bit          part_count_enable[NUM_PARTS];
    bit          top_count_enable;
    int          contended_words;

    function new();
      clear_state();
    endfunction

    function void clear_state();
      slot_table = '0;
      error_count = 0;
      top_count_enable = 1'b1;
      foreach (bank_count[b])
        bank_count[b] = 0;
      foreach (part_count_enable[k])
        part_count_enable[k] = 1'b1;
    endfunction

    function word_history history(int addr);
      if (!words.exists(addr)) begin
        word_history h = new();
        word_version v = new();
        v.value = '0;
        v.known = '0;
        h.versions.push_back(v);
        h.floor_index = 0;
        words[addr] = h;
      end
      return words[addr];
    endfunction

    // Error check as the port stage makes it in the cycle after acceptance.
    function bit request_is_error(logic [3:0] op, logic [12:0] addr);
      if (op > OP_XOR)
        return 1'b1;
      if (addr[12] && !slot_table[addr[11:6]])
        return 1'b1;
      return 1'b0;
    endfunction

    function void apply(word_version next, word_version previous, request r);
      if (r.op == OP_STORE) begin
        for (int i = 0; i < 8; i++) begin
          if (r.be[i]) begin
            next.value[8*i +: 8] = r.operand_a[8*i +: 8];
            next.known[i] = 1'b1;
          end
          else begin
            next.value[8*i +: 8] = previous.value[8*i +: 8];
            next.known[i] = previous.known[i];
          end
        end
      end
      else if (previous.known == 8'hFF) begin
        next.value = atomic_result(r.op, previous.value, r.operand_a, r.operand_b);
        next.known = 8'hFF;
      end
      else begin
        next.value = '0;
        next.known = '0;
      end
    endfunction

    function void forget_from(word_history h, int first);
      for (int k = first; k < h.versions.size(); k++) begin
        h.versions[k].known = '0;
        h.versions[k].alts.delete();
        h.versions[k].loose = 1'b1;
        if (h.versions[k].writer != null)
          h.versions[k].writer.loose = 1'b1;
      end
    endfunction

    function void accept(request r);
      r.error = request_is_error(r.op, r.addr);
      r.writer = !r.error && is_writer_op(r.op);
      if (r.error)
        return;
      if (r.addr[12] == 1'b0 || slot_table[r.addr[11:6]])
        bank_count[r.addr[3:0]] += part_count_enable[r.addr[3:1]];
      if (r.writer) begin
        word_history h = history(r.addr);
        word_version v = new();
        bit other_port = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++)
          if (p != r.port && h.writers_in_flight[p] != 0)
            other_port = 1'b1;

        // Writers of two ports in flight together are ordered by the bank's
        // arbiter, which the ports do not show, so the word's later values and
        // the old values returned to them are left unchecked until it is quiet.
        if (other_port) begin
          int first = h.versions.size();
          for (int k = h.versions.size() - 1; k > h.floor_index; k--)
            if (h.versions[k].writer != null && h.versions[k].writer.responded < 0)
              first = k;
          if (first < h.versions.size())
            contended_words++;
          forget_from(h, first);
          r.loose = 1'b1;
        end
        v.writer = r;
        v.loose = r.loose;
        if (r.loose) begin
          v.value = '0;
          v.known = '0;
        end
        else
          apply(v, h.versions[h.versions.size() - 1], r);
        h.versions.push_back(v);
        r.version_index = h.versions.size() - 1;
        h.writers_in_flight[r.port]++;
      end
    endfunction

    function bit fits(word_version v, logic [63:0] seen);
      if (v.known == '0 && v.alts.size() != 0) begin
        foreach (v.alts[i])
          if (v.alts[i] === seen)
            return 1'b1;
        return 1'b0;
      end
      for (int i = 0; i < 8; i++)
        if (v.known[i] && v.value[8*i +: 8] !== seen[8*i +: 8])
          return 1'b0;
      return 1'b1;
    endfunction

    // Take a value seen at a port as the version's, then replay the writers after it.
    function void learn(word_history h, int index, logic [63:0] seen);
      word_version v = h.versions[index];
      if (v.loose)
        return;
      v.alts.delete();
      for (int i = 0; i < 8; i++) begin
        if (!$isunknown(seen[8*i +: 8])) begin
          v.value[8*i +: 8] = seen[8*i +: 8];
          v.known[i] = 1'b1;
        end
      end
      for (int k = index + 1; k < h.versions.size(); k++) begin
        if (h.versions[k].writer == null || h.versions[k].loose)
          break;
        apply(h.versions[k], h.versions[k - 1], h.versions[k].writer);
      end
    endfunction

    function string describe(word_history h, int lo, int hi);
      string text = "";
      for (int k = lo; k <= hi; k++) begin
        word_version v = h.versions[k];
        if (v.known == '0 && v.alts.size() != 0)
          text = {text, $sformatf(" v%0d=one of %0d after reset", k, v.alts.size())};
        else if (v.known == 8'hFF)
          text = {text, $sformatf(" v%0d=%016h", k, v.value)};
        else
          text = {text, $sformatf(" v%0d=%016h/known %08b", k, v.value, v.known)};
      end
      return text;
    endfunction

    // Versions a load may return: from the last writer that surely came before
    // it (responded before the load was accepted, or an older request of the
    // same port) to the last writer accepted before the load's response.
    function void load_window(word_history h, request r, longint now, output int lo, output int hi);
      lo = h.floor_index;
      hi = h.floor_index;
      for (int k = h.versions.size() - 1; k > h.floor_index; k--) begin
        request w = h.versions[k].writer;
        if (w == null)
          continue;
        if (w.port == r.port && w.accepted > r.accepted)
          continue;
        if (w.accepted < now) begin
          hi = k;
          break;
        end
      end
      for (int k = hi; k > h.floor_index; k--) begin
        request w = h.versions[k].writer;
        if (w == null)
          continue;
        if ((w.responded >= 0 && w.responded <= r.accepted) ||
            (w.port == r.port && w.accepted < r.accepted)) begin
          lo = k;
          break;
        end
      end
    endfunction

    // Checks one response against its request; returns an empty string when it is right.
    function string check_response(request r, logic [63:0] data, logic error, longint now);
      word_history h;
      r.responded = now;
      if (error !== r.error)
        return $sformatf("error flag %b, expected %b", error, r.error);
      if (r.error) begin
        if (data !== '0)
          return $sformatf("error response data %016h, expected 0", data);
        return "";
      end
      h = history(r.addr);
      if (r.writer)
        h.writers_in_flight[r.port]--;

      if (r.op == OP_STORE) begin
        if (data !== '0)
          return $sformatf("store response data %016h, expected 0", data);
        return "";
      end

      if (r.op == OP_LOAD) begin
        int lo;
        int hi;
        bit matched = 1'b0;
        load_window(h, r, now, lo, hi);
        for (int k = lo; k <= hi; k++)
          if (fits(h.versions[k], data))
            matched = 1'b1;
        if (!matched)
          return $sformatf("load data %016h, expected%s", data, describe(h, lo, hi));
        if (lo == hi)
          learn(h, lo, data);
        return "";
      end

      // Atomic: the old value is the version before its own.
      if (r.loose)
        return "";
      if (!fits(h.versions[r.version_index - 1], data))
        return $sformatf("%s old value %016h, expected%s", op_name(r.op), data,
                         describe(h, r.version_index - 1, r.version_index - 1));
      learn(h, r.version_index - 1, data);
      return "";
    endfunction

    // A reset drops every request in flight. A word with writers in flight
    // holds afterwards the value of some prefix of them.
    function void reset_domain();
      foreach (words[addr]) begin
        word_history h = words[addr];
        int last = h.versions.size() - 1;
        int lo = h.floor_index;
        bit pending = 1'b0;
        for (int k = last; k > h.floor_index; k--) begin
          request w = h.versions[k].writer;
          if (w != null && w.responded < 0)
            pending = 1'b1;
          else if (w != null) begin
            lo = k;
            break;
          end
        end
        foreach (h.writers_in_flight[p])
          h.writers_in_flight[p] = 0;
        if (pending) begin
          word_version v = new();
          bit all_known = 1'b1;
          for (int k = lo; k <= last; k++)
            if (h.versions[k].known != 8'hFF || h.versions[k].loose)
              all_known = 1'b0;
          v.value = '0;
          v.known = '0;
          if (all_known)
            for (int k = lo; k <= last; k++)
              v.alts.push_back(h.versions[k].value);
          for (int k = lo + 1; k <= last; k++)
            if (h.versions[k].writer.responded < 0)
              h.versions[k].writer.responded = 0;
          h.versions.push_back(v);
          h.floor_index = h.versions.size() - 1;
        end
        else
          h.floor_index = last;
      end
      clear_state();
    endfunction

    // Value of a word when it is quiet, for directed checks.
    function bit settled_value(int addr, output logic [63:0] value);
      word_history h = history(addr);
      word_version v = h.versions[h.versions.size() - 1];
      value = v.value;
      return v.known == 8'hFF && !v.loose;
    endfunction

  endclass

endpackage
