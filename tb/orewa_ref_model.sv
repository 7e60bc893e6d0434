// Reference model of what the Orewa-XC ports must show
package orewa_ref_model;

  import orewa_pkg::*;

  // Routing map row layout
  localparam logic [63:0] NO_CONNECTION = 64'hFFFF_FFF0_0FFF_FFFF;
  localparam int NO_ADDRESS = 127;

  // AIS pacer rate: 818.7 MHz words against 562.5 MHz div2 cycles
  localparam longint PACER_WORDS = 8187;
  localparam longint PACER_CYCLES = 5625;

  // Slot word check pattern
  localparam logic [15:0] WORD_MARK = 16'hC35A;

  typedef enum int {
    EXPECT_AIS,
    EXPECT_TRAFFIC,
    EXPECT_EMPTY
  } expect_kind_e;

  typedef struct {
    expect_kind_e kind;
    int port;
    int slot;
  } egress_expect_t;

  typedef enum int {
    LANE_AIS,
    LANE_WORD,
    LANE_BAD
  } lane_kind_e;

  typedef struct {
    lane_kind_e kind;
    int port;
    int slot;
    int seq;
  } lane_decode_t;

  // Map row fields

  function automatic int row_read(logic [63:0] row, int p);
    return int'(row[7*p +: 7]);
  endfunction

  function automatic int row_select(logic [63:0] row, int q);
    return int'(row[28 + 2*q +: 2]);
  endfunction

  function automatic int row_write(logic [63:0] row, int q);
    return int'(row[36 + 7*q +: 7]);
  endfunction

  function automatic logic [63:0] make_row(int read_addr[4], int select[4], int write_addr[4]);
    logic [63:0] row;
    row = '0;
    for (int i = 0; i < 4; i++) begin
      row[7*i +: 7] = 7'(read_addr[i]);
      row[28 + 2*i +: 2] = 2'(select[i]);
      row[36 + 7*i +: 7] = 7'(write_addr[i]);
    end
    return row;
  endfunction

  // Slot word lanes

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] make_lane(int port, int slot, int seq);
    logic [63:0] head;
    head = {WORD_MARK, 32'(seq), 8'(slot), 8'(port)};
    return {mix64(head), head};
  endfunction

  function automatic lane_decode_t decode_lane(logic [127:0] lane);
    lane_decode_t result;
    result.kind = LANE_BAD;
    result.port = int'(lane[7:0]);
    result.slot = int'(lane[15:8]);
    result.seq = int'(lane[47:16]);
    if (lane === {128{1'b1}}) begin
      result.kind = LANE_AIS;
    end else if (lane[63:48] === WORD_MARK && lane[127:64] === mix64(lane[63:0]) &&
                 result.port < NUM_PORTS && result.slot < NUM_SLOTS) begin
      result.kind = LANE_WORD;
    end
    return result;
  endfunction

  // Configuration as software sets it: map, service masks, overrides

  class orewa_config;
    logic [63:0] map [NUM_SLOTS];
    logic [NUM_SLOTS-1:0] mask [NUM_PORTS];
    logic [2:0] override [NUM_SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (map[t]) map[t] = NO_CONNECTION;
      foreach (mask[q]) mask[q] = '0;
      foreach (override[n]) override[n] = '0;
    endfunction

    function orewa_config copy();
      orewa_config other = new();
      other.map = map;
      other.mask = mask;
      other.override = override;
      return other;
    endfunction

    // Connect egress (q, s) to ingress (p, n) through middle slot t
    function void connect(int t, int p, int n, int q, int s);
      map[t][7*p +: 7] = 7'(n);
      map[t][28 + 2*q +: 2] = 2'(p);
      map[t][36 + 7*q +: 7] = 7'(s);
    endfunction

    function void disconnect_egress(int t, int q);
      map[t][36 + 7*q +: 7] = 7'(NO_ADDRESS);
    endfunction
  endclass

  // Protection: the working port that port 3 protects in slot n, or -1.
  // The lowest-numbered failed working port with its bit set wins, and a
  // failed port 3 protects nothing.
  function automatic int protected_port(logic [2:0] enables, logic [3:0] failed);
    if (failed[PROTECT_PORT]) return -1;
    for (int w = 0; w < NUM_WORKING; w++) begin
      if (enables[w] && failed[w]) return w;
    end
    return -1;
  endfunction

  // The middle slot that writes E_q slot s: several rows may write one
  // egress slot in a slot cycle, and the last write, from the row with the
  // highest middle slot, is the one read out.
  function automatic int writing_row(orewa_config cfg, int q, int s);
    int row = -1;
    for (int t = 0; t < NUM_SLOTS; t++) begin
      if (row_write(cfg.map[t], q) == s) row = t;
    end
    return row;
  endfunction

  // What egress port q must show in slot s. ingress_failed is the failed-port
  // set that the ingress selector used for the words, egress_failed the set
  // that the egress bridge uses for this sweep, source_failed the ports whose
  // words carry the source-failed bit.
  function automatic egress_expect_t expect_egress(orewa_config cfg, int q, int s,
                                                   logic [3:0] ingress_failed,
                                                   logic [3:0] egress_failed,
                                                   logic [3:0] source_failed);
    egress_expect_t result;
    int tsi;
    int row;
    int p;
    int n;
    int guarded;
    bit flagged;

    result.kind = EXPECT_AIS;
    result.port = -1;
    result.slot = -1;

    // egress bridge
    tsi = q;
    if (q == PROTECT_PORT) begin
      guarded = protected_port(cfg.override[s], egress_failed);
      if (guarded >= 0) tsi = guarded;
    end

    // unwritten slot
    row = writing_row(cfg, tsi, s);
    if (row < 0) return result;

    // service mask
    if (!cfg.mask[q][s]) return result;

    p = row_select(cfg.map[row], tsi);
    n = row_read(cfg.map[row], p);
    if (n >= NUM_SLOTS) begin
      result.kind = EXPECT_EMPTY;
      return result;
    end

    // ingress selector
    guarded = protected_port(cfg.override[n], ingress_failed);
    result.port = p;
    flagged = source_failed[p];
    if (guarded >= 0 && p == guarded) begin
      result.port = PROTECT_PORT;
      flagged = source_failed[PROTECT_PORT];
    end else if (guarded >= 0 && p == PROTECT_PORT) begin
      flagged = 1'b1;
    end
    if (flagged) begin
      result.port = -1;
      return result;
    end

    result.kind = EXPECT_TRAFFIC;
    result.slot = n;
    return result;
  endfunction

  // AIS pacer. The counter has counted floor((c * 8187 + phase) / 5625)
  // words after div2 cycle c, and word i belongs to slot i mod 80. The
  // lanes valid at the visit of slot n in div2 cycle c are the words of
  // slot n counted since its previous visit at c - 80.
  function automatic longint pacer_count(longint cycle, longint phase);
    return (cycle * PACER_WORDS + phase) / PACER_CYCLES;
  endfunction

  function automatic int pacer_lanes(longint cycle, int slot, longint phase);
    return int'(words_of_slot(pacer_count(cycle, phase), slot) -
                words_of_slot(pacer_count(cycle - NUM_SLOTS, phase), slot));
  endfunction

  // Words 0 to count - 1 that belong to the slot
  function automatic longint words_of_slot(longint count, int slot);
    return (count > slot) ? (count - slot - 1) / NUM_SLOTS + 1 : 0;
  endfunction

  // Over any run of consecutive visits of one slot the pacer gives the
  // nominal count rounded down or up
  function automatic void pacer_window(int visits, output int low, output int high);
    low = int'((longint'(visits) * PACER_WORDS) / PACER_CYCLES);
    high = ((longint'(visits) * PACER_WORDS) % PACER_CYCLES == 0) ? low : low + 1;
  endfunction

endpackage
