// Unit testbench of the AXI slave, register file and memory windows, with their resets.
`timescale 1ns / 1ps

module fap_axi_tb;

  localparam int LANES = 2;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic aclken = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic aclk;
  logic core_rst_n;
  logic axi_rst_n;

  always #3.125 clk = !clk;
  always @(posedge clk) aclken <= !aclken;

  fap_clock_gate u_gate (.clk_in(clk), .enable(aclken), .scan_en(scan_en), .clk_out(aclk));
  fap_reset_sync u_core_sync (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  fap_reset_sync u_axi_sync (.clk(aclk), .rst_in_n(aresetn), .rst_out_n(axi_rst_n));

  // CORE SIDE
  logic        idle = 1'b1;
  logic        line_active = 1'b0;
  logic [31:0] drop_count = 32'h1234_5678;
  logic [14:0] centre = 15'h4321;
  logic [31:0] line_count = 32'd77;
  logic        in_overflow = 1'b0;
  logic        framing = 1'b0;
  logic        out_overflow = 1'b0;
  logic        no_peak = 1'b0;

  // AXI
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

  logic        reg_write;
  logic [9:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_hit;
  logic        mem_start;
  logic        mem_we;
  logic [1:0]  mem_space;
  logic [10:0] mem_index;
  logic [15:0] mem_wdata;
  logic        mem_done;
  logic        mem_error;
  logic [15:0] mem_rdata;
  logic        enable;
  logic [6:0]  band_lo;
  logic [6:0]  band_hi;
  logic [15:0] threshold;
  logic [2:0]  track_shift;
  logic [6:0]  carrier_init;
  logic [6:0]  ref_bin;
  logic        irq;
  logic        coef_req;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [LANES-1:0] coef_ack = '0;
  logic [15:0] coef_rdata = '0;
  logic        col_mem_req;
  logic        col_mem_we;
  logic        col_mem_sel;
  logic [10:0] col_mem_addr;
  logic [15:0] col_mem_wdata;
  logic        col_mem_ack;
  logic [15:0] col_mem_rdata;
  logic [63:0] ref_data;
  logic [63:0] gain_data;

  fap_axi_slave u_slave (
    .aclk(aclk), .arst_n(axi_rst_n),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .reg_write(reg_write), .reg_offset(reg_offset), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_hit(reg_hit),
    .mem_start(mem_start), .mem_we(mem_we), .mem_space(mem_space), .mem_index(mem_index), .mem_wdata(mem_wdata),
    .mem_done(mem_done), .mem_error(mem_error), .mem_rdata(mem_rdata)
  );

  fap_regfile #(.LANES(LANES)) u_regfile (
    .aclk(aclk), .arst_n(axi_rst_n), .clk(clk), .rst_n(core_rst_n), .aclken(aclken),
    .write(reg_write), .offset(reg_offset), .wdata(reg_wdata), .rdata(reg_rdata), .hit(reg_hit),
    .core_in_reset(!core_rst_n), .idle(idle), .line_active(line_active), .drop_count(drop_count),
    .centre(centre), .line_count(line_count), .in_overflow(in_overflow), .framing(framing),
`ifdef FAP_NO_PEAK_IRQ
    .no_peak(no_peak),
`endif
    .out_overflow(out_overflow), .enable(enable), .band_lo(band_lo), .band_hi(band_hi), .threshold(threshold),
    .track_shift(track_shift), .carrier_init(carrier_init), .ref_bin(ref_bin), .irq(irq)
  );

  fap_mem_access #(.LANES(LANES)) u_mem (
    .aclk(aclk), .arst_n(axi_rst_n), .start(mem_start), .we(mem_we), .space(mem_space), .index(mem_index),
    .wdata(mem_wdata), .done(mem_done), .error(mem_error), .rdata(mem_rdata), .core_in_reset(!core_rst_n),
    .enable(enable), .idle(idle), .coef_req(coef_req), .coef_we(coef_we), .coef_addr(coef_addr),
    .coef_wdata(coef_wdata), .coef_ack(coef_ack), .coef_rdata(coef_rdata), .col_mem_req(col_mem_req),
    .col_mem_we(col_mem_we), .col_mem_sel(col_mem_sel), .col_mem_addr(col_mem_addr),
    .col_mem_wdata(col_mem_wdata), .col_mem_ack(col_mem_ack), .col_mem_rdata(col_mem_rdata)
  );

  fap_column_memories u_columns (
    .clk(clk), .rst_n(core_rst_n), .arst_n(axi_rst_n), .scan_en(scan_en), .read(1'b0), .read_next(1'b0),
    .read_word(9'd0), .ref_data(ref_data), .gain_data(gain_data), .mem_req(col_mem_req), .mem_we(col_mem_we),
    .mem_sel(col_mem_sel), .mem_addr(col_mem_addr), .mem_wdata(col_mem_wdata), .mem_ack(col_mem_ack),
    .mem_rdata(col_mem_rdata)
  );

  // COEFFICIENT LANES
  // Each lane acknowledges after its own delay and drops the acknowledge after the request falls.
  logic [15:0] coef_memory [LANES][256];

  for (genvar i = 0; i < LANES; i++) begin : g_coef
    always @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        coef_ack[i] <= 1'b0;
      end else if (coef_req && !coef_ack[i] && $urandom_range(3) == 0) begin
        if (coef_we) begin
          coef_memory[i][coef_addr] <= coef_wdata;
        end
        if (i == 0) begin
          coef_rdata <= coef_memory[0][coef_addr];
        end
        coef_ack[i] <= 1'b1;
      end else if (!coef_req) begin
        coef_ack[i] <= 1'b0;
      end
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // MASTER
  // Requests change right after an aclk edge and are held until ready.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] response);
    #0.5;
    awaddr = address;
    wdata = value;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(posedge aclk); while (!(awready && wready));
    #0.5;
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(posedge aclk);
    response = bresp;
    @(posedge aclk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    #0.5;
    araddr = address;
    arvalid = 1'b1;
    do @(posedge aclk); while (!arready);
    #0.5;
    arvalid = 1'b0;
    while (!rvalid) @(posedge aclk);
    value = rdata;
    response = rresp;
    @(posedge aclk);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(address, value, response);
    if (value !== want || response !== want_response) begin
      fail($sformatf("read %04x gave %08x/%0d, expected %08x/%0d", address, value, response, want, want_response));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [1:0] want_response);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== want_response) begin
      fail($sformatf("write %04x gave %0d, expected %0d", address, response, want_response));
    end
  endtask

  // EVENT PULSES
  task automatic pulse_event(input int which);
    @(posedge clk);
    #0.5;
    case (which)
      0: in_overflow = 1'b1;
      1: framing = 1'b1;
      3: no_peak = 1'b1;
      default: out_overflow = 1'b1;
    endcase
    @(posedge clk);
    #0.5;
    in_overflow = 1'b0;
    framing = 1'b0;
    out_overflow = 1'b0;
    no_peak = 1'b0;
  endtask

  // IRQ AFTER A REGISTER WRITE
  // irq is sampled two aclk edges after the edge that takes the write.
  task automatic write_expect_irq(input logic [15:0] address, input logic [31:0] value, input logic want,
                                  input string message);
    fork
      expect_write(address, value, OKAY);
      begin
        wait (reg_write);
        @(posedge aclk);
        repeat (2) @(posedge aclk);
        #0.1;
        if (irq !== want) fail(message);
      end
    join
  endtask

  task automatic expect_irq_status(input logic [31:0] want, input string message);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(16'h000C, value, response);
    if (value !== want || response !== OKAY) begin
      fail($sformatf("%s: IRQ_STATUS reads %08x/%0d, expected %08x", message, value, response, want));
    end
  endtask

  // EDGE COUNTS AFTER A RESET RELEASE
  int clk_edges = 0;
  int aclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge aclk) aclk_edges++;

  // PROTOCOL WATCH
  // No handshake while the slave is in reset, and a shown response stays until it is taken.
  always @(posedge aclk) begin
    if (!axi_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail("AXI handshake signal high in reset");
    end
  end

  logic [15:0] unmapped [8] = '{16'h002C, 16'h0040, 16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC, 16'h8000, 16'hFFFC};

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    int          start_edge;

    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    #0.5;
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);

    // Reset values
    expect_read(16'h0000, 32'h4641_5002, OKAY);
    expect_read(16'h0004, 32'h0, OKAY);
    expect_read(16'h0008, 32'h2, OKAY);
    expect_read(16'h000C, 32'h0, OKAY);
    expect_read(16'h0010, 32'h0, OKAY);
    expect_read(16'h0014, 32'h0078_0008, OKAY);
    expect_read(16'h0018, 32'h0040_4002, OKAY);
    expect_read(16'h001C, 32'h0, OKAY);
    expect_read(16'h0020, 32'h1234_5678, OKAY);
    expect_read(16'h0024, 32'h4321, OKAY);
    expect_read(16'h0028, 32'd77, OKAY);

    // Writes, unlisted bits and read-only registers
    expect_write(16'h0014, 32'hffff_ffff, OKAY);
    expect_read(16'h0014, 32'h007f_007f, OKAY);
    expect_write(16'h0018, 32'hffff_ffff, OKAY);
    expect_read(16'h0018, 32'h007f_7f07, OKAY);
    expect_write(16'h001C, 32'hdead_beef, OKAY);
    expect_read(16'h001C, 32'h0000_beef, OKAY);
    expect_write(16'h0000, 32'h0, OKAY);
    expect_read(16'h0000, 32'h4641_5002, OKAY);
    if (band_lo != 7'h7f || band_hi != 7'h7f || threshold != 16'hbeef || ref_bin != 7'h7f) begin
      fail("register outputs do not follow the writes");
    end

    // Unmapped addresses
    foreach (unmapped[k]) begin
      logic [15:0] address;
      address = unmapped[k];
      expect_write(address, 32'h1, DECERR);
      expect_read(address, 32'h0, DECERR);
    end
    expect_read(16'h001C, 32'h0000_beef, OKAY);

    // Sticky bits, one-cycle pulses in either phase of aclk, and irq
    for (int which = 0; which < 3; which++) begin
      pulse_event(which);
      repeat (2) @(posedge aclk);
      expect_read(16'h000C, 32'(1 << which), OKAY);
      expect_write(16'h000C, 32'(1 << which), OKAY);
      @(posedge clk);
      pulse_event(which);
      repeat (2) @(posedge aclk);
      expect_read(16'h000C, 32'(1 << which), OKAY);
      expect_write(16'h000C, 32'h7, OKAY);
      expect_read(16'h000C, 32'h0, OKAY);
    end
    expect_write(16'h0010, 32'h4, OKAY);
    pulse_event(2);
    repeat (3) @(posedge aclk);
    if (!irq) fail("irq not raised within two aclk cycles");
    expect_write(16'h000C, 32'h4, OKAY);
    repeat (2) @(posedge aclk);
    if (irq) fail("irq not lowered within two aclk cycles");

    // A bit set in the cycle of its clear stays set.
    fork
      expect_write(16'h000C, 32'h4, OKAY);
      begin
        wait (u_slave.state == u_slave.TAKE);
        @(negedge clk);
        if (aclken) @(negedge clk);
        out_overflow = 1'b1;
        @(negedge clk);
        out_overflow = 1'b0;
      end
    join
    expect_read(16'h000C, 32'h4, OKAY);
    expect_write(16'h000C, 32'h7, OKAY);

    // Reference and gain windows
    expect_write(16'h4000, 32'hffff_1111, OKAY);
    expect_write(16'h4004, 32'h2222, OKAY);
    expect_write(16'h5FFC, 32'h3333, OKAY);
    expect_write(16'h6000, 32'h4444, OKAY);
    expect_write(16'h7FFC, 32'h5555, OKAY);
    expect_read(16'h4000, 32'h1111, OKAY);
    expect_read(16'h4004, 32'h2222, OKAY);
    expect_read(16'h5FFC, 32'h3333, OKAY);
    expect_read(16'h6000, 32'h4444, OKAY);
    expect_read(16'h7FFC, 32'h5555, OKAY);

    // Window coefficients: refused while enabled or busy
    expect_write(16'h1004, 32'h0abc, OKAY);
    expect_read(16'h1004, 32'h0abc, OKAY);
    if (coef_memory[1][1] !== 16'h0abc) fail("coefficient not written to every lane");
    expect_write(16'h0004, 32'h1, OKAY);
    expect_write(16'h1004, 32'h0123, SLVERR);
    expect_read(16'h1004, 32'h0, SLVERR);
    expect_write(16'h0004, 32'h0, OKAY);
    idle = 1'b0;
    expect_write(16'h1004, 32'h0123, SLVERR);
    idle = 1'b1;
    expect_read(16'h1004, 32'h0abc, OKAY);

    // A write and a read presented together: the write is served first.
    #0.5;
    awaddr = 16'h001C;
    wdata = 32'h5a5a;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 16'h001C;
    arvalid = 1'b1;
    do @(posedge aclk); while (!(awready && wready));
    if (arready) fail("read taken with the write");
    #0.5;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge aclk); while (!arready);
    #0.5;
    arvalid = 1'b0;
    while (!rvalid) @(posedge aclk);
    if (rdata !== 32'h5a5a) fail($sformatf("read behind a write gave %08x", rdata));
    @(posedge aclk);

    // Core reset alone: memories refused, registers served, core registers read 0.
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge aclk);
    expect_write(16'h4000, 32'h7777, SLVERR);
    expect_read(16'h4000, 32'h0, SLVERR);
    expect_read(16'h001C, 32'h5a5a, OKAY);
    expect_read(16'h0008, 32'h3, OKAY);
    expect_read(16'h0020, 32'h0, OKAY);
    expect_read(16'h0024, 32'h0, OKAY);
    expect_read(16'h0028, 32'h0, OKAY);

    // Release: the memory request is decided at an aclk edge, refused before clk edge 3 and served from it.
    for (int offset = 0; offset < 8; offset++) begin
      int  decided;
      bit  released;
      @(posedge clk);
      rst_n = 1'b0;
      released = 1'b0;
      repeat (3) @(posedge aclk);
      fork
        axi_read(16'h4004, value, response);
        begin
          repeat (offset) @(posedge clk);
          #1;
          rst_n = 1'b1;
          released = 1'b1;
          clk_edges = 0;
        end
        begin
          wait (mem_start);
          @(posedge aclk);
          #0.1;
          decided = released ? clk_edges : -1;
        end
      join
      $display("memory read decided at clk edge %0d after the core reset release: response %0d", decided, response);
      if ((decided >= 3) != (response == OKAY) || (response == OKAY && value !== 32'h2222)) begin
        fail($sformatf("memory read decided at clk edge %0d after release gave %08x/%0d", decided, value, response));
      end
      wait (released);
      repeat (4) @(posedge clk);
    end

    // AXI reset alone in mid-traffic: readies low from aclk edge 2, registers and sticky bits back to reset.
    expect_write(16'h0010, 32'h7, OKAY);
    pulse_event(0);
    repeat (3) @(posedge aclk);
    if (!irq) fail("irq not raised before the AXI reset");
    fork
      axi_read(16'h4004, value, response);
      begin
        wait (col_mem_req);
        #1;
        aresetn = 1'b0;
      end
    join_any
    if (aresetn) fail("memory read finished before the AXI reset");
    repeat (2) @(posedge aclk);
    #0.1;
    if (awready || wready || arready || bvalid || rvalid || irq) fail($sformatf("AXI outputs not low after aresetn: %b%b%b%b%b%b sync %b %b", awready, wready, arready, bvalid, rvalid, irq, u_axi_sync.stage_n, axi_rst_n));
    disable fork;
    arvalid = 1'b0;
    repeat (3) @(posedge aclk);
    #1;
    aresetn = 1'b1;
    aclk_edges = 0;
    #0.5;
    araddr = 16'h0018;
    arvalid = 1'b1;
    wait (aclk_edges == 2);
    #0.1;
    if (arready) fail("arready before aclk edge 3");
    wait (aclk_edges == 3);
    #0.1;
    start_edge = aclk_edges;
    do @(posedge aclk); while (!arready);
    #0.5;
    arvalid = 1'b0;
    while (!rvalid) @(posedge aclk);
    if (rdata !== 32'h0040_4002) fail($sformatf("TRACK after aresetn reads %08x", rdata));
    if (aclk_edges != 4) fail($sformatf("request present at aclk edge 3 taken at edge %0d", aclk_edges - 1));
    @(posedge aclk);
    expect_read(16'h000C, 32'h0, OKAY);
    expect_read(16'h0010, 32'h0, OKAY);
    expect_read(16'h4004, 32'h2222, OKAY);
    expect_write(16'h6004, 32'h0666, OKAY);
    expect_read(16'h6004, 32'h0666, OKAY);

`ifdef FAP_NO_PEAK_IRQ
    // INVALID PEAK BIT
    // Set by a pulse in either phase of aclk, kept by a write of 0 and by writes of 1 to the other bits
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge aclk);
      if (phase == 1) @(posedge clk);
      pulse_event(3);
      repeat (2) @(posedge aclk);
      expect_irq_status(32'h8, "no_peak pulse not caught");
      expect_write(16'h000C, 32'h0, OKAY);
      expect_irq_status(32'h8, "no_peak cleared by a write of 0");
      expect_write(16'h000C, 32'h7, OKAY);
      expect_irq_status(32'h8, "no_peak cleared by a write of 1 to bits 2:0");
      expect_write(16'h000C, 32'h8, OKAY);
      expect_irq_status(32'h0, "no_peak not cleared by a write of 1");
    end

    // A no_peak pulse in the aclk cycle of its clear keeps the bit set, whether it was set before or not.
    for (int was_set = 0; was_set < 2; was_set++) begin
      if (was_set == 1) begin
        pulse_event(3);
        repeat (2) @(posedge aclk);
      end
      fork
        expect_write(16'h000C, 32'h8, OKAY);
        begin
          wait (u_slave.state == u_slave.TAKE);
          @(negedge clk);
          if (aclken) @(negedge clk);
          if (!reg_write || reg_offset != 10'd3 || aclken) fail("no_peak pulse not in the first clk cycle of the clear");
          no_peak = 1'b1;
          @(negedge clk);
          no_peak = 1'b0;
        end
      join
      expect_irq_status(32'h8, $sformatf("no_peak set in the cycle of its clear was lost (set before: %0d)", was_set));
      expect_write(16'h000C, 32'h8, OKAY);
      expect_irq_status(32'h0, "no_peak not cleared after the same-cycle case");
    end

    // IRQ_ENABLE bit 3 reads back and gates no_peak alone into irq.
    expect_write(16'h0010, 32'hF, OKAY);
    expect_read(16'h0010, 32'hF, OKAY);
    expect_write(16'h0010, 32'h7, OKAY);
    expect_read(16'h0010, 32'h7, OKAY);
    pulse_event(3);
    repeat (4) begin
      @(posedge aclk);
      #0.1;
      if (irq) fail("irq raised by no_peak with IRQ_ENABLE bit 3 clear");
    end
    expect_irq_status(32'h8, "no_peak not caught with IRQ_ENABLE bit 3 clear");
    write_expect_irq(16'h0010, 32'h8, 1'b1, "irq not raised within two aclk cycles of setting IRQ_ENABLE bit 3");
    expect_read(16'h0010, 32'h8, OKAY);
    write_expect_irq(16'h0010, 32'h7, 1'b0, "irq not lowered within two aclk cycles of clearing IRQ_ENABLE bit 3");
    write_expect_irq(16'h0010, 32'h8, 1'b1, "irq not raised again by IRQ_ENABLE bit 3");
    write_expect_irq(16'h000C, 32'h8, 1'b0, "irq not lowered within two aclk cycles of the no_peak clear");

    // A pulse with IRQ_ENABLE bit 3 set: irq by the third aclk edge, the bit by the first and irq two later.
    pulse_event(3);
    repeat (3) @(posedge aclk);
    #0.1;
    if (!irq) fail("irq not raised within two aclk cycles of no_peak");
    write_expect_irq(16'h000C, 32'h8, 1'b0, "irq not lowered after the no_peak clear");

    // Bits 2:0 do not reach irq through IRQ_ENABLE bit 3.
    pulse_event(0);
    pulse_event(1);
    pulse_event(2);
    repeat (4) begin
      @(posedge aclk);
      #0.1;
      if (irq) fail("irq raised by bits 2:0 through IRQ_ENABLE bit 3");
    end
    expect_irq_status(32'h7, "bits 2:0 not caught");
    expect_write(16'h000C, 32'h7, OKAY);

    // Core reset alone keeps the bit and its enable.
    pulse_event(3);
    repeat (3) @(posedge aclk);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge aclk);
    expect_irq_status(32'h8, "no_peak cleared by the core reset");
    @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    expect_irq_status(32'h8, "no_peak cleared by the core reset release");
    expect_read(16'h0010, 32'h8, OKAY);
    if (!irq) fail("irq lowered by the core reset");

    // aresetn clears the bit and its enable, and irq is low from aclk edge 2.
    @(posedge aclk);
    #1;
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    #0.1;
    if (irq) fail("irq not low at aclk edge 2 of aresetn with no_peak set");
    repeat (2) @(posedge aclk);
    #1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    expect_irq_status(32'h0, "no_peak not cleared by aresetn");
    expect_read(16'h0010, 32'h0, OKAY);
    if (irq) fail("irq high after aresetn");
`else
    // BIT 3 WITHOUT REVISION C
    // Bit 3 is unlisted: it reads 0 and ignores writes, and a write of 1 to it clears nothing.
    pulse_event(0);
    pulse_event(1);
    pulse_event(2);
    repeat (2) @(posedge aclk);
    expect_irq_status(32'h7, "bits 2:0 not caught");
    expect_write(16'h000C, 32'h8, OKAY);
    expect_irq_status(32'h7, "a write of 1 to IRQ_STATUS bit 3 changed bits 2:0");
    expect_write(16'h000C, 32'hF, OKAY);
    expect_irq_status(32'h0, "IRQ_STATUS not clear after a write of 0xF");
    expect_write(16'h0010, 32'hF, OKAY);
    axi_read(16'h0010, value, response);
    if (value !== 32'h7 || response !== OKAY) begin
      fail($sformatf("IRQ_ENABLE reads %08x/%0d after a write of 0xF, expected 00000007: bit 3 without revision C",
                     value, response));
    end
    expect_write(16'h0010, 32'h0, OKAY);
`endif

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
