// AIS lane pacer: counts words at the nominal rx rate against div2
module orewa_ais_pacer
  import orewa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SLOT_BITS-1:0] slot,
  output logic                 two_lanes
);

  // 818.7 MHz / 562.5 MHz is exactly 8187 / 5625 words per div2 cycle
  localparam int RATE_DENOMINATOR = 5625;
  localparam int RATE_FRACTION = 8187 - RATE_DENOMINATOR;

  // 80 cycles bring 116 words and 2460/5625 of one, so a fraction below 2460
  // means the last 80 cycles counted 117 words, otherwise 116
  localparam int LONG_WINDOW_LIMIT = 80 * 8187 - 116 * RATE_DENOMINATOR;

  logic [12:0]          fraction;
  logic                 wrap_q;
  logic [13:0]          fraction_sum;
  logic                 fraction_wrap;
  logic [12:0]          fraction_next;
  logic [SLOT_BITS-1:0] last_word;
  logic [SLOT_BITS-1:0] last_word_step;
  logic [SLOT_BITS:0]   last_word_sum;
  logic                 long_window;
  logic [5:0]           extra_words;
  logic signed [7:0]    distance;

  // Word counter. The fraction runs one cycle ahead, so the word position
  // takes its step from a registered wrap.
  assign fraction_sum = {1'b0, fraction} + 14'(RATE_FRACTION);
  assign fraction_wrap = (fraction_sum >= 14'(RATE_DENOMINATOR));
  assign fraction_next = fraction_wrap ? 13'(fraction_sum - 14'(RATE_DENOMINATOR)) : fraction_sum[12:0];
  assign last_word_step = wrap_q ? SLOT_BITS'(2) : SLOT_BITS'(1);
  assign last_word_sum = {1'b0, last_word} + {1'b0, last_word_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= 13'(RATE_FRACTION);
      wrap_q <= 1'b0;
      last_word <= SLOT_BITS'(NUM_SLOTS - 1);
      long_window <= 1'b1;
    end else begin
      fraction <= fraction_next;
      wrap_q <= fraction_wrap;
      if (last_word_sum >= (SLOT_BITS + 1)'(NUM_SLOTS)) begin
        last_word <= SLOT_BITS'(last_word_sum - (SLOT_BITS + 1)'(NUM_SLOTS));
      end else begin
        last_word <= last_word_sum[SLOT_BITS-1:0];
      end
      long_window <= (fraction < 13'(LONG_WINDOW_LIMIT));
    end
  end

  // A slot gets two lanes when it is one of the extra words of the window,
  // which are the most recently counted ones
  assign extra_words = long_window ? 6'd37 : 6'd36;
  assign distance = $signed({1'b0, last_word}) - $signed({1'b0, slot});

  always_comb begin
    if (distance >= 0) begin
      two_lanes = (distance < $signed({2'b00, extra_words}));
    end else begin
      two_lanes = (distance + 8'sd80 < $signed({2'b00, extra_words}));
    end
  end

endmodule
