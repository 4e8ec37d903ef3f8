// Phase-line memories in two banks of two macros, one bank written with v while the other is read as v_prev.
module fap_phase_lines (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read,
  input  logic        read_bank,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data,

  input  logic        write,
  input  logic        write_bank,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_data
);

  // Macro index is {bank, word[8]}, so a bank holds columns 0 to 1,023 in its first macro.
  logic [1:0]  read_macro;
  logic [1:0]  write_macro;
  logic [3:0]  read_hit;
  logic [3:0]  write_hit;
  logic [3:0]  men;
  logic [3:0]  wen;
  logic [3:0]  ren;
  logic [7:0]  addr [4];
  logic [63:0] din;
  logic [1:0]  read_select;
  logic [63:0] dout [4];

  assign read_macro = {read_bank, read_word[8]};
  assign write_macro = {write_bank, write_word[8]};
  assign read_hit = read ? 4'b0001 << read_macro : 4'b0000;
  assign write_hit = write ? 4'b0001 << write_macro : 4'b0000;

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
      ren <= '0;
      read_select <= '0;
    end else begin
      men <= read_hit | write_hit;
      wen <= write_hit;
      ren <= read_hit;
      if (read) begin
        read_select <= read_macro;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_hit[m]) begin
        addr[m] <= write_word[7:0];
      end else if (read_hit[m]) begin
        addr[m] <= read_word[7:0];
      end
    end
    if (write) begin
      din <= write_data;
    end
  end

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_line
    fap_sram_1p256x64 #(
      .TWO_CYCLE (1'b1)
    ) u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (men[m]),
      .wen     (wen[m]),
      .ren     (ren[m]),
      .addr    (addr[m]),
      .din     (din),
      .bm      ({64{1'b1}}),
      .dout_q  (dout[m])
    );
  end

  assign read_data = dout[read_select];

  // A line reads one bank and writes the other, and the line after it starts in the other half.
  assert property (@(posedge clk) disable iff (!rst_n) !(|(read_hit & write_hit)))
    else $error("fap_phase_lines: read and write of one macro in one cycle");

endmodule
