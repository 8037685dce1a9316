// Table readout, LLR scaling and the AXI4-Stream output with its credit buffer.
module llr_out
  import porrima_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             stop,            // BIST asks the function to stop
  input  logic             clear,
  output logic             idle,

  input  logic [1:0]       ready,
  input  logic [1:0][15:0] scale,
  output logic             take_valid,
  output logic             take_bank,
  output logic             release_valid,
  output logic             release_bank,

  output logic             rd_en,
  output logic             rd_bank,
  output logic [10:0]      rd_index,
  input  logic [63:0]      rd_word,

  output logic [47:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  localparam int LAST_SYMBOL = DATA_LEN - 1;
  localparam int DEPTH = 8;              // covers the read latency at one beat a cycle
  localparam int LATENCY = 5;            // read request to buffer write

  // READ ISSUE
  logic        reading;
  logic        read_bank;                // next bank in readout order
  logic [10:0] symbol;
  logic [3:0]  in_flight;
  logic [3:0]  stored;
  logic        credit;
  logic        issue;
  logic        start;

  assign credit = 4'(in_flight + stored) < 4'(DEPTH);
  assign start = !reading && ready[read_bank] && !stop && !clear;
  assign issue = reading && credit && !stop && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      take_valid <= 1'b0;
    end else if (clear) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      take_valid <= start;
      if (start) begin
        reading <= 1'b1;
      end else if (issue && symbol == 11'(LAST_SYMBOL)) begin
        reading <= 1'b0;
        read_bank <= ~read_bank;
      end
    end
  end

  // symbol counter
  logic symbol_enable;
  logic symbol_clk;

  assign symbol_enable = start | issue;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol <= start ? 11'd0 : symbol + 11'd1;
  end

  symbol_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_enable |-> (start ? 11'd0 : issue ? symbol + 11'd1 : symbol) === symbol);

  always_ff @(posedge clk) begin
    if (start) begin
      take_bank <= read_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  // The index follows the symbol counter one edge later. Its flag is set in
  // reset so that the index also takes a counter that was never started.
  logic symbol_moved;
  logic index_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_moved <= 1'b1;
    end else begin
      symbol_moved <= symbol_enable;
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (symbol_moved),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    rd_index <= symbol;
  end

  always_ff @(posedge clk) begin
    rd_bank <= read_bank;
  end

  index_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_moved |-> symbol === rd_index);

  // SCALING PIPELINE
  // stage 1 and 2 follow the macro read, 3 holds the word, 4 the products, 5 the LLRs
  logic [LATENCY:1] stage_valid;
  logic [2:1]       stage_bank;
  logic [LATENCY:1] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= {stage_bank[1], rd_bank};
    stage_last <= {stage_last[LATENCY-1:1], rd_index == 11'(LAST_SYMBOL)};
  end

  logic [5:0]       word_label;
  logic [5:0][8:0]  word_gap;
  logic [15:0]      word_scale;
  logic [5:0]       product_label;
  logic [5:0][16:0] product_high;   // gap times the upper scale byte
  logic [5:0][8:0]  product_low;    // gap times the lower scale byte, bits 16:8
  logic [5:0][16:0] product;        // bits 24:8 of gap times scale
  logic [47:0]      llr;

  // Bits 7:0 of the lower product add nothing to the bits that are kept.
  always_comb begin
    for (int field = 0; field < 6; field++) begin
      product[field] = product_high[field] + 17'(product_low[field]);
    end
  end

  // WORD STAGE
  // The table port returns zero in the cycle after its last word, and the
  // word registers take that zero too. Their gate therefore follows the table
  // reads themselves, which a clear does not cancel, and stays open through
  // reset.
  logic [3:1] fetch;
  logic       word_enable;
  logic       word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '1;
    end else begin
      fetch <= {fetch[2:1], rd_en};
    end
  end

  assign word_enable = fetch[2] | fetch[3];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_label <= rd_word[5:0];
    word_gap <= rd_word[59:6];
    word_scale <= scale[stage_bank[2]];
  end

  word_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !word_enable |-> rd_word[59:0] === {word_gap, word_label});

  // PRODUCT STAGE
  logic product_enable;
  logic product_clk;

  assign product_enable = stage_valid[3];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_label <= word_label;
    for (int field = 0; field < 6; field++) begin
      product_high[field] <= 17'(word_gap[field]) * 17'(word_scale[15:8]);
      product_low[field] <= 9'((17'(word_gap[field]) * 17'(word_scale[7:0])) >> 8);
    end
  end

  // products take only a scale loaded at the edge before
  scale_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    product_enable |-> $past(word_enable));

  // LLR STAGE
  logic llr_enable;
  logic llr_clk;

  assign llr_enable = stage_valid[4];

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (llr_enable),
    .test_enable (test_enable),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    for (int field = 0; field < 6; field++) begin
      llr[8 * field +: 8] <= {product_label[field],
                              product[field][16:14] != '0 ? 7'd127 : product[field][13:7]};
    end
  end

  product_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    llr_enable |-> $past(product_enable));

  // OUTPUT BUFFER
  logic [48:0]            buffer [DEPTH];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic                   push;
  logic                   pop;
  logic                   accepted;
  logic                   stale;         // beat left over from before a clear

  assign push = stage_valid[LATENCY];
  assign accepted = m_axis_tvalid && m_axis_tready;
  assign pop = stored != '0 && (!m_axis_tvalid || m_axis_tready) && !stop && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_flight <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_flight <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + 4'(push) - 4'(pop);
      in_flight <= in_flight + 4'(issue) - 4'(push);
    end
  end

  llr_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> $past(llr_enable));

  // buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [48:0] beat;

    assign entry_enable = push && write_pointer == 3'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {stage_last[LATENCY], llr};
    end

    assign buffer[entry] = beat;

    entry_holds : assert property (@(posedge clk) disable iff (!rst_n)
      !entry_enable |-> ((push && write_pointer == 3'(entry)) ? {stage_last[LATENCY], llr} : beat) === beat);
  end

  // the beat already valid stays through a BIST stop and clear until it is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= accepted && m_axis_tlast && !stale;
      if (pop) begin
        m_axis_tvalid <= 1'b1;
      end else if (accepted) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // output beat
  // The gate is also open during reset for tlast. A simulation that starts
  // with the reset already low sees no reset edge, so the reset takes effect
  // only at clock edges.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // tlast is reset so that no control output is unknown after reset
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= buffer[read_pointer][48];
    end
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= buffer[read_pointer][47:0];
  end

  output_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !pop |-> (pop ? buffer[read_pointer] : {m_axis_tlast, m_axis_tdata}) === {m_axis_tlast, m_axis_tdata});

  // A beat held through a clear belongs to a segment that no longer owns its
  // table bank, so its acceptance must not release anything.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (clear) begin
      stale <= m_axis_tvalid && !m_axis_tready;
    end else if (accepted) begin
      stale <= 1'b0;
    end
  end

  // banks are released in readout order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bank <= 1'b0;
    end else if (clear) begin
      release_bank <= 1'b0;
    end else if (release_valid) begin
      release_bank <= ~release_bank;
    end
  end

  assign idle = !rd_en && stage_valid == '0;

endmodule
