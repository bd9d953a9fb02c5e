`timescale 1ns/1ps

package rmi_ref_pkg;

  localparam int POSITIONS = 32768;
  localparam int WORDS     = 4096;
  localparam int READ_LLRS = 64;

  // one code block's settings, field widths as in the register map
  typedef struct packed {
    logic [19:0] e;
    logic [3:0]  qm;
    logic [14:0] k0;
    logic [15:0] ncb;
    logic [14:0] fstart;
    logic [15:0] flen;
    logic [7:0]  fvalue;
  } code_set_t;

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // from D1 on the decoder behind the buffer takes sign and magnitude, so a
  // stored -128 reads as -127. Storage and combining keep the full range.
  function automatic int read_llr(int value);
`ifdef RMI_REVISION_D1
    if (value == -128)
      return -127;
`endif
    return value;
  endfunction

  function automatic code_set_t make_set(int e, int qm, int k0, int ncb, int fstart, int flen, int fvalue);
    code_set_t s;
    s.e      = e[19:0];
    s.qm     = qm[3:0];
    s.k0     = k0[14:0];
    s.ncb    = ncb[15:0];
    s.fstart = fstart[14:0];
    s.flen   = flen[15:0];
    s.fvalue = fvalue[7:0];
    return s;
  endfunction

  function automatic string set_text(code_set_t s);
    return $sformatf("E %0d Qm %0d k0 %0d Ncb %0d filler %0d+%0d value %0d",
                     s.e, s.qm, s.k0, s.ncb, s.fstart, s.flen, $signed(s.fvalue));
  endfunction

  // START check
  function automatic bit set_legal(code_set_t s);
    int e      = int'(s.e);
    int qm     = int'(s.qm);
    int ncb    = int'(s.ncb);
    int fstart = int'(s.fstart);
    int flen   = int'(s.flen);
    if (!(qm inside {1, 2, 4, 6, 8}))
      return 0;
    if (e == 0 || e % qm != 0)
      return 0;
    if (ncb == 0 || ncb > POSITIONS)
      return 0;
    if (int'(s.k0) >= ncb)
      return 0;
    if (fstart + flen > ncb || flen >= ncb)
      return 0;
    return 1;
  endfunction

  function automatic int beats_of(code_set_t s);
    return (int'(s.e) + 63) / 64;
  endfunction

  // LLRs that beat number beat of the block carries
  function automatic int llrs_in_beat(code_set_t s, int beat);
    int left = int'(s.e) - 64 * beat;
    if (left > 64)
      return 64;
    return (left < 0) ? 0 : left;
  endfunction

  // clear pattern
  function automatic int pattern_at(code_set_t s, int p);
    int fstart = int'(s.fstart);
    if (p >= fstart && p < fstart + int'(s.flen))
      return int'($signed(s.fvalue));
    return 0;
  endfunction

  // buffer position of f index n of a legal set
  function automatic int position_of(code_set_t s, int n);
    int  qm     = int'(s.qm);
    int  k0     = int'(s.k0);
    int  fstart = int'(s.fstart);
    int  flen   = int'(s.flen);
    int  kept   = int'(s.ncb) - flen;
    int  row    = n % qm;
    int  column = n / qm;
    int  first;
    longint q;
    if (k0 < fstart)
      first = k0;
    else if (k0 < fstart + flen)
      first = fstart;
    else
      first = k0 - flen;
    q = (longint'(first) + longint'(row) * longint'(int'(s.e) / qm) + longint'(column)) % longint'(kept);
    return (q < longint'(fstart)) ? int'(q) : int'(q) + flen;
  endfunction

  // expected result of one READ: an interval per lane
  class read_record;
    int          tag;
    int          word;
    int unsigned accepted;
    int unsigned due;
    int unsigned epoch;
    int unsigned generation;
    bit [7:0]    written;
    bit          optional;
    bit          checked;
    int          lo[READ_LLRS];
    int          hi[READ_LLRS];
  endclass

  // Every position holds an interval of accepted values plus the sums of the
  // contributions since the last command. Contributions between two commands
  // may be applied in any order, so they are folded in as one step.
  class rmi_model;
    int          lo[POSITIONS];
    int          hi[POSITIONS];
    int          pos_sum[POSITIONS];
    int          neg_sum[POSITIONS];
    int unsigned sum_epoch[POSITIONS];
    int unsigned base_epoch[POSITIONS];
    int unsigned word_gen[WORDS];
    int unsigned generation;
    int unsigned epoch;

    code_set_t   pending;
    code_set_t   active;
    bit          open;
    bit          dropping;
    int          beat_index;
    int          beats_left;

    bit          err_cmd;
    bit          err_cfg;
    longint      llr_count;
    longint      beat_count;
    int          starts;

    function new();
      generation = 1;
      epoch = 1;
      reset_core();
    endfunction

    // core reset: written bits, both sets, block state and status
    function void reset_core();
      generation++;
      epoch++;
      pending    = '0;
      active     = '0;
      open       = 0;
      dropping   = 0;
      beat_index = 0;
      beats_left = 0;
      err_cmd    = 0;
      err_cfg    = 0;
      llr_count  = 0;
      beat_count = 0;
    endfunction

    function bit word_written(int word);
      return word_gen[word] == generation;
    endfunction

    local function void fold(int p);
      if (sum_epoch[p] != epoch && (pos_sum[p] != 0 || neg_sum[p] != 0)) begin
        lo[p] = sat8(sat8(lo[p] + pos_sum[p]) + neg_sum[p]);
        hi[p] = sat8(sat8(hi[p] + neg_sum[p]) + pos_sum[p]);
        pos_sum[p] = 0;
        neg_sum[p] = 0;
        base_epoch[p] = sum_epoch[p];
      end
    endfunction

    function void value_of(int p, output int value_lo, output int value_hi);
      int word = p >> 3;
      if (!word_written(word)) begin
        value_lo = pattern_at(active, p);
        value_hi = value_lo;
        return;
      end
      fold(p);
      value_lo = sat8(sat8(lo[p] + pos_sum[p]) + neg_sum[p]);
      value_hi = sat8(sat8(hi[p] + neg_sum[p]) + pos_sum[p]);
    endfunction

    function void add(int p, int llr);
      int word = p >> 3;
      if (!word_written(word)) begin
        for (int lane = 0; lane < 8; lane++) begin
          int q = word * 8 + lane;
          lo[q] = pattern_at(active, q);
          hi[q] = lo[q];
          pos_sum[q] = 0;
          neg_sum[q] = 0;
          sum_epoch[q] = epoch;
          base_epoch[q] = 0;
        end
        word_gen[word] = generation;
      end
      fold(p);
      sum_epoch[p] = epoch;
      if (llr > 0)
        pos_sum[p] += llr;
      else
        neg_sum[p] += llr;
    endfunction

    // START: returns whether the set passed the check
    function bit start(bit clear);
      bit legal;
      epoch++;
      active = pending;
      legal = set_legal(active);
      if (legal && clear)
        generation++;
      err_cmd    = 0;
      err_cfg    = !legal;
      llr_count  = 0;
      beat_count = 0;
      beat_index = 0;
      beats_left = beats_of(active);
      open       = beats_left > 0;
      dropping   = !legal;
      starts++;
      return legal;
    endfunction

    function void illegal_command();
      err_cmd = 1;
    endfunction

    // operand beat: 1 written, 0 dropped, -1 no block open
    function int beat(logic [511:0] data);
      int taken;
      if (!open)
        return -1;
      beat_count++;
      beats_left--;
      open = beats_left > 0;
      if (dropping) begin
        beat_index++;
        return 0;
      end
      taken = llrs_in_beat(active, beat_index);
      for (int lane = 0; lane < taken; lane++) begin
        int n = beat_index * 64 + lane;
        add(position_of(active, n), int'($signed(data[8*lane +: 8])));
      end
      llr_count += taken;
      beat_index++;
      return 1;
    endfunction

    function read_record expect_read(int word);
      read_record r = new();
      epoch++;
      r.word = word;
      r.epoch = epoch;
      r.generation = generation;
      for (int k = 0; k < 8; k++)
        r.written[k] = word_written((word + k) % WORDS);
      for (int lane = 0; lane < READ_LLRS; lane++)
        value_of((word * 8 + lane) % POSITIONS, r.lo[lane], r.hi[lane]);
      return r;
    endfunction

    // narrow the intervals to the values that a checked READ returned
    function void observe(read_record r, logic [511:0] data);
      if (r.generation != generation)
        return;
      for (int lane = 0; lane < READ_LLRS; lane++) begin
        int p = (r.word * 8 + lane) % POSITIONS;
        if (r.written[lane / 8] && base_epoch[p] < r.epoch) begin
          int value = int'($signed(data[8*lane +: 8]));
          // in D1 a READ of -127 leaves both -128 and -127 open
          if (value != read_llr(-128) || lo[p] > value)
            lo[p] = value;
          if (hi[p] > value)
            hi[p] = value;
        end
      end
    endfunction

  endclass

endpackage
