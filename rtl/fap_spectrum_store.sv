// Half-spectrum store: bins 0 to 127 of each window into alternate halves of a two-port memory.
module fap_spectrum_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,           // a step of a real frame
  input  logic [7:0]  in_slot,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        stored,             // bin 127 of a window written
  output logic        stored_half,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);
  logic       half;
  logic [6:0] bin;
  logic       write;

  // Slot 2j carries bin bitrev7(j)
  for (genvar i = 0; i < 7; i++) begin : g_bitrev
    assign bin[i] = in_slot[7-i];
  end

  assign write = in_valid && !in_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half        <= 1'b0;
      stored      <= 1'b0;
      stored_half <= 1'b0;
    end else begin
      stored <= write && in_slot == 8'd254;
      if (write && in_slot == 8'd254) begin
        stored_half <= half;
        half        <= ~half;
      end
    end
  end

  fap_sram_2p256x32 #(.TWO_CYCLE(1)) u_ram (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_men    (write),
    .a_wen    (write),
    .a_addr   ({half, bin}),
    .a_din    ({in_re, in_im}),
    .b_men    (rd_en),
    .b_ren    (rd_en),
    .b_addr   (rd_addr),
    .b_dout_q (rd_data)
  );
endmodule
