// AHB-Lite register slave, the hclk half of the register bridge.
module ahb_slave (
    input             hclk,
    input             ahb_hresetn,
    input             main_reset_hclk_n,
    input             scan_en,

    // AHB-LITE
    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output            ahb_hreadyout,
    output     [31:0] ahb_hrdata,
    output            ahb_hresp,

    // HANDSHAKE WITH THE CLK HALF
    output reg        request_toggle,
    output reg [9:0]  request_address,
    output reg        request_write,
    output reg [31:0] request_wdata,
    output reg        slave_ready,
    input             acknowledge_toggle,
    input             target_ready,
    input      [31:0] response_rdata,
    input             response_error
);

    // RESETS
    wire fabric_reset = ~ahb_hresetn;
    wire main_in_reset = ~main_reset_hclk_n;
    wire main_busy;
    wire bridge_reset;
    wire in_reset;
    wire fields_clear;

    // The main reset is asserted asynchronously while this half keeps answering the bus.
    // Resample it so that the response flops only ever see it change on an hclk edge.
    sync_2ff u_main_busy (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     (main_in_reset),
        .q     (main_busy)
    );

    assign bridge_reset = fabric_reset | main_busy;

    // SYNCHRONIZERS FROM CLK
    // The ready flag's synchronizer is not cleared by the bus reset, since it tells this half when the clk
    // half has stopped loading the request fields.
    wire acknowledge_seen;
    wire link_up;

    sync_2ff u_acknowledge_sync (
        .clk   (hclk),
        .reset (in_reset),
        .d     (acknowledge_toggle),
        .q     (acknowledge_seen)
    );

    sync_2ff u_ready_sync (
        .clk   (hclk),
        .reset (main_busy),
        .d     (target_ready),
        .q     (link_up)
    );

    // HELD FIELDS ACROSS A RESET
    // The request toggle and fields keep their values through a reset until the clk half reports that it is
    // not ready, and are cleared only then. The reset is extended until that clear.
    reg clear_wait;

    always @(posedge hclk)
        clear_wait <= (bridge_reset | clear_wait) & link_up;

    assign in_reset = bridge_reset | clear_wait;
    assign fields_clear = in_reset & ~link_up;

    always @(posedge hclk)
        slave_ready <= ~in_reset;

    // ADDRESS PHASE DECODE
    // While the fields are held, an access is refused rather than lose its address. That happens only after a
    // bus reset shorter than its minimum.
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    wire fields_held = in_reset & link_up;
    wire register_access = transfer & word_access & ~main_busy & ~fields_held;
    wire rejected_access = transfer & ~register_access;

    // RESPONSE STATE
    // {hreadyout_q, hresp_q}: 10 idle, 00 waiting for the clk half, 01 and 11 the two ERROR cycles.
    reg  hreadyout_q;
    reg  hresp_q;
    reg  issued;                // request toggled, acknowledge not yet seen
    reg  answered;              // response captured in hclk registers, decided next cycle
    reg  answer_error;
    reg  [31:0] hrdata_q;

    wire waiting = ~hreadyout_q & ~hresp_q;

    always @(posedge hclk) begin
        if (fabric_reset) begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (hreadyout_q) begin
            hreadyout_q <= ~transfer;
            hresp_q <= rejected_access;
        end else if (hresp_q) begin
            hreadyout_q <= 1'b1;
        end else if (main_busy) begin
            hresp_q <= 1'b1;
        end else if (answered) begin
            hreadyout_q <= ~answer_error;
            hresp_q <= answer_error;
        end
    end

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;

    // REQUEST
    // A request waits until the clk half reports that it is out of reset with equal toggles.
    // The first access after a reset is therefore held with HREADYOUT low, not answered with ERROR.
    wire address_load = hreadyout_q & register_access & ~fabric_reset;
    wire issue = waiting & link_up & ~issued & ~answered & ~in_reset;
    wire acknowledged = issued & (acknowledge_seen == request_toggle);

    always @(posedge hclk) begin
        if (in_reset) begin
            issued <= 1'b0;
            answered <= 1'b0;
        end else begin
            issued <= issue | (issued & ~acknowledged);
            answered <= acknowledged;
        end
    end

    always @(posedge hclk) begin
        if (fields_clear)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    always @(posedge hclk) begin
        if (address_load) begin
            request_address <= ahb_haddr[11:2];
            request_write <= ahb_hwrite;
        end else if (fields_clear) begin
            request_address <= 10'd0;
            request_write <= 1'b0;
        end
    end

    // WRITE DATA
    wire wdata_clock;

    clock_gate u_wdata_gate (
        .clk     (hclk),
        .enable  (fields_clear | issue),
        .test_en (scan_en),
        .gclk    (wdata_clock)
    );

    always @(posedge wdata_clock) begin
        if (fields_clear) begin
            request_wdata <= 32'd0;
        end else begin
            request_wdata <= ahb_hwdata;
        end
    end

    // RESPONSE CAPTURE
    wire response_clock;

    clock_gate u_response_gate (
        .clk     (hclk),
        .enable  (in_reset | acknowledged),
        .test_en (scan_en),
        .gclk    (response_clock)
    );

    always @(posedge response_clock) begin
        if (in_reset) begin
            hrdata_q <= 32'd0;
            answer_error <= 1'b0;
        end else begin
            hrdata_q <= response_rdata;
            answer_error <= response_error;
        end
    end

    assign ahb_hrdata = hrdata_q;

endmodule
