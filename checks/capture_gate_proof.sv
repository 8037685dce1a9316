// Gated and free-running table capture registers compared on one macro.
module capture_gate_proof (
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  addr,
  input logic [63:0] din,
  input logic [63:0] bm,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic        bist_data
);

  // CLOCK
  // The clock toggles at every solver step. Nothing in sram_table changes
  // between edges, so a stretched phase adds no behaviour, and without the
  // stutter the induction closes at a small depth.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // TABLES
  // Both copies see the same pins of the macro. The proof script merges the
  // two macros into one, which is the single physical macro run twice.
  logic [63:0] q_gated;
  logic [63:0] q_free;
  logic        q_all0_gated, q_all1_gated;
  logic        q_all0_free, q_all1_free;

  sram_table u_gated (
    .clk         (clk),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .din         (din),
    .bm          (bm),
    .q           (q_gated),
    .q_all0      (q_all0_gated),
    .q_all1      (q_all1_gated),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .test_enable (1'b0)
  );

  sram_table u_free (
    .clk         (clk),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .din         (din),
    .bm          (bm),
    .q           (q_free),
    .q_all0      (q_all0_free),
    .q_all1      (q_all1_free),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .test_enable (1'b1)
  );

  // CLAIM WINDOW
  // The gated register first loads at the edge after the first sampled read.
  logic edge_seen   = 1'b0;
  logic read_seen   = 1'b0;
  logic read_loaded = 1'b0;
  logic claim_on;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    if (bist_en ? (bist_men & bist_ren) : (men & ren)) read_seen <= 1'b1;
    read_loaded <= read_seen;
  end

`ifdef CLAIM_FROM_FIRST_EDGE
  assign claim_on = edge_seen;
`else
  assign claim_on = read_loaded;
`endif

  // CLAIM
  always_comb begin
    if (claim_on) assert (q_gated == q_free);
  end

endmodule
