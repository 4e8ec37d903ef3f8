// Window multiply of the lane samples with the coefficients of the window memory.
module fap_window_mult (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               arst_n,      // AXI reset, which alone clears the write acknowledge
    input  logic               scan_en,

    // samples, a free-running pipeline qualified by a valid bit, five cycles from in_valid to out_valid
    input  logic               in_valid,
    input  logic               in_first,
    input  logic [7:0]         in_index,
    input  logic [11:0]        in_pixel,
    output logic               out_valid,
    output logic               out_first,
    output logic signed [15:0] out_x,

    // coefficient bus, served only while the lane is idle
    input  logic               coef_req,
    input  logic               coef_we,
    input  logic [7:0]         coef_addr,
    input  logic [15:0]        coef_wdata,
    output logic               coef_ack,
    output logic [15:0]        coef_rdata
);

    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_ACCESS,
        BUS_WAIT,
        BUS_ACK
    } bus_state_t;

    bus_state_t         bus_state;
    logic               bus_access;
    logic               memory_enable;
    logic               memory_write;
    logic               memory_read;
    logic [7:0]         memory_address;
    logic [15:0]        coefficient;
    logic [3:0]         valid_pipe;
    logic [3:0]         first_pipe;
    logic signed [11:0] centred_1;
    logic signed [11:0] centred_2;
    logic signed [11:0] centred_3;
    logic [15:0]        coefficient_q;      // copy for the products, off the macro's read path
    logic signed [20:0] product_low;
    logic signed [20:0] product_high;
    logic signed [27:0] product;

    // COEFFICIENT BUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (coef_req) begin
                        bus_state <= BUS_ACCESS;
                    end
                end
                BUS_ACCESS: begin
                    bus_state <= BUS_WAIT;
                end
                BUS_WAIT: begin
                    bus_state <= BUS_ACK;
                end
                BUS_ACK: begin
                    if (!coef_req) begin
                        bus_state <= BUS_IDLE;
                    end
                end
            endcase
            assert (!(in_valid && bus_state != BUS_IDLE)) else $error("fap_window_mult: sample during a coefficient access");
        end
    end

    // A write is acknowledged at the edge at which the macro takes it. A core reset can follow that edge before
    // the AXI side has seen the acknowledge, so it is cleared only by the withdrawn request or the AXI reset: a
    // write that the macro took is always answered OKAY.
    logic write_ack;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            write_ack <= 1'b0;
        end else if (bus_state == BUS_ACCESS && coef_we) begin
            write_ack <= 1'b1;
        end else if (!coef_req) begin
            write_ack <= 1'b0;
        end
    end

    assign bus_access = (bus_state == BUS_ACCESS);
    assign coef_ack = write_ack || (bus_state == BUS_ACK);
    assign coef_rdata = coefficient;

    // WINDOW MEMORY
    assign memory_enable = in_valid | bus_access;
    assign memory_write = bus_access & coef_we;
    assign memory_read = in_valid | (bus_access & ~coef_we);
    assign memory_address = bus_access ? coef_addr : in_index;

    fap_sram_1p256x16 u_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .men     (memory_enable),
        .wen     (memory_write),
        .ren     (memory_read),
        .addr    (memory_address),
        .din     (coef_wdata),
        .dout_q  (coefficient)
    );

    // VALID PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            first_pipe <= '0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
            first_pipe <= {first_pipe[2:0], in_first};
            out_valid <= valid_pipe[3];
            out_first <= first_pipe[3];
        end
    end

    // MULTIPLY
    // Inverting the pixel MSB subtracts 2048. The coefficient is unsigned and is split into bytes.
    always_ff @(posedge clk) begin
        centred_1 <= {~in_pixel[11], in_pixel[10:0]};
        centred_2 <= centred_1;
        centred_3 <= centred_2;
        coefficient_q <= coefficient;
        product_low <= centred_3 * $signed({1'b0, coefficient_q[7:0]});
        product_high <= centred_3 * $signed({1'b0, coefficient_q[15:8]});
    end

    assign product = 28'(product_low) + (28'(product_high) <<< 8);

    always_ff @(posedge clk) begin
        out_x <= product[27:12];
    end

endmodule
