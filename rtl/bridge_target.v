// Clk half of the register bridge, turning request toggles into register accesses.
module bridge_target (
    input             clk,
    input             main_reset_n,
    input             ahb_reset_clk_n,
    input             scan_en,

    // HANDSHAKE WITH THE HCLK HALF
    input             slave_ready,
    input             request_toggle,
    input      [9:0]  request_address,
    input             request_write,
    input      [31:0] request_wdata,
    output reg        acknowledge_toggle,
    output reg        target_ready,
    output reg [31:0] response_rdata,
    output reg        response_error,

    // REGISTER ACCESS
    output reg        reg_req,
    output reg        reg_write,
    output reg [9:0]  reg_addr,
    output reg [31:0] reg_wdata,
    input      [31:0] reg_rdata,
    input             reg_error
);

    // RESETS
    wire main_reset = ~main_reset_n;
    wire fabric_in_reset = ~ahb_reset_clk_n;
    wire fabric_busy;
    wire target_reset;

    // The fabric reset alone leaves regs running, so it must reach reg_req on a clk edge.
    // Resample its asynchronous assertion before it clears this half.
    sync_2ff u_fabric_busy (
        .clk   (clk),
        .reset (main_reset),
        .d     (fabric_in_reset),
        .q     (fabric_busy)
    );

    assign target_reset = main_reset | fabric_busy;

    // HCLK HALF STATE
    // The acknowledge toggle and the response keep their values through a reset until the hclk half reports
    // that it is in reset, and are cleared only then. This synchronizer is not cleared by the main reset.
    wire slave_up;

    sync_2ff u_slave_sync (
        .clk   (clk),
        .reset (fabric_busy),
        .d     (slave_ready),
        .q     (slave_up)
    );

    // REQUEST DETECT
    // A toggle change is taken only while the hclk half is up, so the toggle's clear after a reset is not a request.
    wire request_seen;
    reg  taken_toggle;

    sync_2ff u_request_sync (
        .clk   (clk),
        .reset (target_reset),
        .d     (request_toggle),
        .q     (request_seen)
    );

    wire start = (request_seen ^ taken_toggle) & slave_up;

    always @(posedge clk) begin
        if (target_reset) begin
            taken_toggle <= 1'b0;
            reg_req <= 1'b0;
        end else begin
            taken_toggle <= request_seen;
            reg_req <= start;
        end
    end

    // COMMAND CAPTURE
    wire command_clock;

    clock_gate u_command_gate (
        .clk     (clk),
        .enable  (target_reset | start),
        .test_en (scan_en),
        .gclk    (command_clock)
    );

    always @(posedge command_clock) begin
        if (target_reset) begin
            reg_write <= 1'b0;
            reg_addr <= 10'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_write <= request_write;
            reg_addr <= request_address;
            reg_wdata <= request_wdata;
        end
    end

    // ACKNOWLEDGE
    always @(posedge clk) begin
        if (~slave_up)
            acknowledge_toggle <= 1'b0;
        else if (reg_req)
            acknowledge_toggle <= taken_toggle;
    end

    always @(posedge clk)
        target_ready <= ~target_reset & slave_up;

    // RESPONSE
    wire response_clock;

    clock_gate u_response_gate (
        .clk     (clk),
        .enable  (~slave_up | reg_req),
        .test_en (scan_en),
        .gclk    (response_clock)
    );

    // The error flag clears to 1, so that a response cleared under a transfer can only end it with ERROR.
    always @(posedge response_clock) begin
        if (~slave_up) begin
            response_rdata <= 32'd0;
            response_error <= 1'b1;
        end else begin
            response_rdata <= reg_rdata;
            response_error <= reg_error;
        end
    end

endmodule
