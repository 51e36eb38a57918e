// Sine and cosine sums per pixel, kept by read-modify-write in two banks of two macros,
// ACC0 and ACC1 (even and odd words of bank 0) and ACC2 and ACC3 (bank 1). The even pixel of
// a word reads it, and the word is written back with both pixels added once the odd pixel is
// in. Consecutive words sit in different macros, so the read of one word and the write-back
// of the one before never meet in a macro. The phase pass reads the other bank through the
// same capture registers.
module fringe_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic [9:0]  pix_data,
  input  logic [6:0]  pix_col,
  input  logic [4:0]  pix_row,
  input  logic        acc_enable,
  input  logic        acc_bank,
  input  logic [1:0]  acc_step,
  output logic        acc_busy,
  input  logic        rd_active,
  input  logic        rd_bank,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data
);

  // New entry of one pixel for its phase step
  function automatic logic [31:0] updated_entry(
    input logic [31:0] entry,
    input logic [9:0]  intensity,
    input logic [1:0]  step
  );
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [15:0] operand;
    logic [15:0] sum;
    cosine  = entry[15:0];
    sine    = entry[31:16];
    operand = step[0] ? sine : cosine;
    sum     = (step == 2'd3) ? operand + 16'(intensity) : operand - 16'(intensity);
    case (step)
      2'd0:    updated_entry = {16'd0, 6'd0, intensity};
      2'd2:    updated_entry = {sine, sum};
      default: updated_entry = {sum, cosine};
    endcase
  endfunction

  // Input register
  logic       in_valid;
  logic       in_odd;
  logic       in_macro;
  logic       in_bank;
  logic [1:0] in_step;
  logic [9:0] in_address;
  logic [9:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (soft_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_valid & acc_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_odd     <= 1'b0;
      in_macro   <= 1'b0;
      in_bank    <= 1'b0;
      in_step    <= 2'd0;
      in_address <= 10'd0;
      in_data    <= 10'd0;
    end else begin
      in_odd     <= pix_col[0];
      in_macro   <= pix_col[1];
      in_bank    <= acc_bank;
      in_step    <= acc_step;
      in_address <= {pix_row, pix_col[6:2]};
      in_data    <= pix_data;
    end
  end

  // Open word
  logic       new_word;
  logic       write_back;
  logic       slot_open;
  logic       slot_complete;
  logic       slot_bank;
  logic       slot_macro;
  logic [1:0] slot_step;
  logic [9:0] slot_address;
  logic [9:0] slot_even;
  logic [9:0] slot_odd;

  // A slot is complete two cycles after its read at the earliest, when the old word has
  // just reached the capture register, so the write-back never waits for the read.
  assign new_word   = in_valid & ~in_odd;
  assign write_back = slot_open & slot_complete;
  assign acc_busy   = in_valid | slot_open;

  // A word whose odd pixel never came (a cut line, which aborts the measurement) is
  // dropped once accumulation stops, so that acc_busy cannot hang.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open     <= 1'b0;
      slot_complete <= 1'b0;
    end else if (soft_rst) begin
      slot_open     <= 1'b0;
      slot_complete <= 1'b0;
    end else if (new_word) begin
      slot_open     <= 1'b1;
      slot_complete <= 1'b0;
    end else begin
      if (in_valid) begin
        slot_complete <= 1'b1;
      end
      if (write_back || (!slot_complete && !acc_enable && !in_valid)) begin
        slot_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bank    <= 1'b0;
      slot_macro   <= 1'b0;
      slot_step    <= 2'd0;
      slot_address <= 10'd0;
      slot_even    <= 10'd0;
    end else if (new_word) begin
      slot_bank    <= in_bank;
      slot_macro   <= in_macro;
      slot_step    <= in_step;
      slot_address <= in_address;
      slot_even    <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 10'd0;
    end else if (in_valid && in_odd) begin
      slot_odd <= in_data;
    end
  end

  // Capture word select
  // The select is registered to keep rd_bank and rd_active out of the write-back path. It
  // lags slot_macro by a cycle, which is harmless because no slot writes back in its first
  // cycle.
  logic       pass_macro_issued;
  logic [1:0] pass_here;
  logic [1:0] word_select;

  assign pass_here[0] = rd_active & ~rd_bank;
  assign pass_here[1] = rd_active & rd_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_macro_issued <= 1'b0;
      word_select       <= 2'd0;
    end else begin
      if (rd_en) begin
        pass_macro_issued <= rd_addr[0];
      end
      word_select[0] <= pass_here[0] ? pass_macro_issued : slot_macro;
      word_select[1] <= pass_here[1] ? pass_macro_issued : slot_macro;
    end
  end

  // Bank datapaths
  logic [1:0]  bank_clk;
  logic [63:0] bank_word [2];
  logic [63:0] bank_din [2];
  logic [63:0] sram_dout [4];
  logic [63:0] capture [4];
  logic [3:0]  sram_men;
  logic [3:0]  sram_wen;
  logic [3:0]  sram_ren;
  logic [9:0]  sram_addr [4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_enable;

    assign bank_enable = soft_rst
                       | pass_here[bank]
                       | (in_valid & (in_bank == bank[0]))
                       | (slot_open & (slot_bank == bank[0]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_mode),
      .gclk        (bank_clk[bank])
    );

    assign bank_word[bank] = word_select[bank] ? capture[2 * bank + 1] : capture[2 * bank];
    assign bank_din[bank]  = {updated_entry(bank_word[bank][63:32], slot_odd, slot_step),
                              updated_entry(bank_word[bank][31:0], slot_even, slot_step)};
  end

  // rd_data shows the word of the latest rd_en from the second cycle after it on, as long as
  // rd_active was high in the cycle before.
  assign rd_data = rd_bank ? bank_word[1] : bank_word[0];

  // Macro ports and capture registers
  for (genvar index = 0; index < 4; index++) begin : g_macro
    localparam logic BANK  = index[1];
    localparam logic MACRO = index[0];

    logic write;
    logic accumulate_read;
    logic pass_read;

    assign write           = write_back & (slot_bank == BANK) & (slot_macro == MACRO);
    assign accumulate_read = new_word & (in_step != 2'd0) & (in_bank == BANK) & (in_macro == MACRO);
    assign pass_read       = pass_here[BANK] & rd_en & (rd_addr[0] == MACRO);

    assign sram_wen[index]  = write;
    assign sram_ren[index]  = accumulate_read | pass_read;
    assign sram_men[index]  = write | accumulate_read | pass_read;
    // Only a cut line can make a read meet a write-back here. The write then takes the
    // port, and the frame is aborted anyway.
    assign sram_addr[index] = write ? slot_address : pass_here[BANK] ? rd_addr[10:1] : in_address;

    // No logic in front: the read leaves under 2 ns of the cycle.
    logic [63:0] captured;

    always_ff @(posedge bank_clk[BANK] or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 64'd0;
      end else begin
        captured <= sram_dout[index];
      end
    end

    assign capture[index] = captured;
  end

  // Macros
  sram_1024x64 ACC0 (
    .clk  (bank_clk[0]),
    .men  (sram_men[0]),
    .wen  (sram_wen[0]),
    .ren  (sram_ren[0]),
    .addr (sram_addr[0]),
    .din  (bank_din[0]),
    .dout (sram_dout[0])
  );

  sram_1024x64 ACC1 (
    .clk  (bank_clk[0]),
    .men  (sram_men[1]),
    .wen  (sram_wen[1]),
    .ren  (sram_ren[1]),
    .addr (sram_addr[1]),
    .din  (bank_din[0]),
    .dout (sram_dout[1])
  );

  sram_1024x64 ACC2 (
    .clk  (bank_clk[1]),
    .men  (sram_men[2]),
    .wen  (sram_wen[2]),
    .ren  (sram_ren[2]),
    .addr (sram_addr[2]),
    .din  (bank_din[1]),
    .dout (sram_dout[2])
  );

  sram_1024x64 ACC3 (
    .clk  (bank_clk[1]),
    .men  (sram_men[3]),
    .wen  (sram_wen[3]),
    .ren  (sram_ren[3]),
    .addr (sram_addr[3]),
    .din  (bank_din[1]),
    .dout (sram_dout[3])
  );

endmodule
