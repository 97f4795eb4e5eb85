`timescale 1ns/1fs

module reset_sim;

    localparam real CLK_HALF     = 0.46875;
    localparam real HCLK_HALF    = 1.25;
    localparam real ASSERT_AT    = 1.5;     // ns, just after an hclk edge
    localparam real RESET_LENGTH = 10.0;    // ns, the longer minimum of the two resets
    localparam real RUN_AFTER    = 200.0;   // ns

    // CLOCKS
    reg clk  = 1'b0;
    reg hclk = 1'b0;

    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    // RESETS
    // Both start unknown and fall together, so the first edges of the clocks see an unknown reset.
    reg rst_n;
    reg ahb_hresetn;

    // IDLE INPUTS
    wire         scan_en    = 1'b0;
    wire         test_mode  = 1'b0;
    wire [7:0]   scan_in    = 8'd0;
    wire         wr_valid   = 1'b0;
    wire [255:0] wr_data    = 256'd0;
    wire [1:0]   wr_layer   = 2'd0;
    wire [8:0]   wr_tile_x  = 9'd0;
    wire [8:0]   wr_tile_y  = 9'd0;
    wire [3:0]   wr_readers = 4'd0;
    wire         hd_ready   = 1'b1;
    wire         rq_valid   = 1'b0;
    wire [1:0]   rq_layer   = 2'd0;
    wire [11:0]  rq_x       = 12'd0;
    wire [11:0]  rq_y       = 12'd0;
    wire [2:0]   rq_width   = 3'd0;
    wire [2:0]   rq_height  = 3'd0;
    wire [3:0]   rq_id      = 4'd0;
    wire         rl_valid   = 1'b0;
    wire [1:0]   rl_layer   = 2'd0;
    wire [8:0]   rl_tile_x  = 9'd0;
    wire [8:0]   rl_tile_y  = 9'd0;
    wire         ahb_hsel   = 1'b0;
    wire [11:0]  ahb_haddr  = 12'd0;
    wire [1:0]   ahb_htrans = 2'd0;
    wire         ahb_hwrite = 1'b0;
    wire [2:0]   ahb_hsize  = 3'd2;
    wire [2:0]   ahb_hburst = 3'd0;
    wire [3:0]   ahb_hprot  = 4'd0;
    wire [31:0]  ahb_hwdata = 32'd0;
    wire         ahb_hready = 1'b1;

    // OUTPUTS
    wire [7:0]   scan_out;
    wire         wr_ready;
    wire         hd_valid;
    wire [255:0] hd_data;
    wire         hd_last;
    wire [3:0]   hd_id;
    wire         rq_ready;
    wire         rl_ready;
    wire         ahb_hreadyout;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hresp;

    tile_cache dut (
        .clk (clk), .rst_n (rst_n), .hclk (hclk), .ahb_hresetn (ahb_hresetn),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_data (wr_data), .wr_layer (wr_layer),
        .wr_tile_x (wr_tile_x), .wr_tile_y (wr_tile_y), .wr_readers (wr_readers),
        .hd_valid (hd_valid), .hd_ready (hd_ready), .hd_data (hd_data), .hd_last (hd_last), .hd_id (hd_id),
        .rq_valid (rq_valid), .rq_ready (rq_ready), .rq_layer (rq_layer), .rq_x (rq_x), .rq_y (rq_y),
        .rq_width (rq_width), .rq_height (rq_height), .rq_id (rq_id),
        .rl_valid (rl_valid), .rl_ready (rl_ready), .rl_layer (rl_layer), .rl_tile_x (rl_tile_x),
        .rl_tile_y (rl_tile_y),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
        .ahb_hsize (ahb_hsize), .ahb_hburst (ahb_hburst), .ahb_hprot (ahb_hprot), .ahb_hwdata (ahb_hwdata),
        .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata),
        .ahb_hresp (ahb_hresp)
    );

    // CONTROL OUTPUTS
    // In reset and at idle afterwards, 0 and 1 are the values that the interface gives, 2 means not given.
    localparam CONTROLS = 7;

    wire [CONTROLS-1:0] control = {ahb_hresp, ahb_hreadyout, rl_ready, rq_ready, hd_last, hd_valid, wr_ready};

    function [8*13-1:0] control_name(input integer i);
        case (i)
            0: control_name = "wr_ready";
            1: control_name = "hd_valid";
            2: control_name = "hd_last";
            3: control_name = "rq_ready";
            4: control_name = "rl_ready";
            5: control_name = "ahb_hreadyout";
            6: control_name = "ahb_hresp";
        endcase
    endfunction

    function integer in_reset_value(input integer i);
        case (i)
            0, 1, 3, 4, 6: in_reset_value = 0;
            5:             in_reset_value = 1;
            default:       in_reset_value = 2;
        endcase
    endfunction

    function integer idle_value(input integer i);
        case (i)
            0, 3, 4, 5: idle_value = 1;
            1, 6:       idle_value = 0;
            default:    idle_value = 2;
        endcase
    endfunction

    function is_ahb(input integer i);
        is_ahb = (i >= 5);
    endfunction

    // SAMPLING
    // The stream outputs are sampled from the first clk edge of the reset, the AHB outputs from the first hclk
    // edge, which is where the interface starts to promise their values.
    integer phase = 0;              // 0 before reset, 1 in reset, 2 after
    integer clk_edges = 0;
    integer hclk_edges = 0;
    integer in_reset_wrong [0:CONTROLS-1];
    integer in_reset_samples [0:CONTROLS-1];
    integer unknown_after [0:CONTROLS-1];
    integer after_samples [0:CONTROLS-1];
    integer i;

    initial begin
        for (i = 0; i < CONTROLS; i = i + 1) begin
            in_reset_wrong[i] = 0;
            in_reset_samples[i] = 0;
            unknown_after[i] = 0;
            after_samples[i] = 0;
        end
    end

    always @(posedge clk) if (phase == 1) clk_edges = clk_edges + 1;
    always @(posedge hclk) if (phase == 1) hclk_edges = hclk_edges + 1;

    // Each output is sampled at the falling edge of its own clock, so that a coincident edge of the other
    // clock cannot race it.
    task sample(input ahb_side);
        integer c;
        begin
            for (c = 0; c < CONTROLS; c = c + 1) begin
                if (is_ahb(c) == ahb_side) begin
                    if (phase == 1 && in_reset_value(c) != 2 && (ahb_side ? hclk_edges : clk_edges) > 0) begin
                        in_reset_samples[c] = in_reset_samples[c] + 1;
                        if (control[c] !== in_reset_value(c))
                            in_reset_wrong[c] = in_reset_wrong[c] + 1;
                    end
                    if (phase == 2) begin
                        after_samples[c] = after_samples[c] + 1;
                        if (control[c] !== 1'b0 && control[c] !== 1'b1)
                            unknown_after[c] = unknown_after[c] + 1;
                    end
                end
            end
        end
    endtask

    always @(negedge clk) sample(1'b0);
    always @(negedge hclk) sample(1'b1);

    // SEQUENCE
    integer failures = 0;
    reg     pass;
    string  in_reset;

    initial begin
        #(ASSERT_AT);
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        phase = 1;

        #(RESET_LENGTH);
        rst_n = 1'b1;
        ahb_hresetn = 1'b1;
        phase = 2;
        $display("reset held %.3f ns: %0d clk edges, %0d hclk edges", RESET_LENGTH, clk_edges, hclk_edges);

        #(RUN_AFTER);
        for (i = 0; i < CONTROLS; i = i + 1) begin
            pass = (unknown_after[i] == 0) && (in_reset_wrong[i] == 0)
                && (in_reset_value(i) == 2 || in_reset_samples[i] > 0)
                && (idle_value(i) == 2 || control[i] === idle_value(i));
            if (!pass)
                failures = failures + 1;
            if (in_reset_value(i) == 2)
                in_reset = "not given";
            else
                in_reset = $sformatf("%0d wrong of %0d samples", in_reset_wrong[i], in_reset_samples[i]);
            $display("%0s %0s: in reset %0s, idle %b (%0s), unknown after reset in %0d of %0d samples",
                pass ? "PASS" : "FAIL", control_name(i), in_reset,
                control[i], idle_value(i) == 2 ? "any known" : idle_value(i) ? "1 expected" : "0 expected",
                unknown_after[i], after_samples[i]);
        end

        // DATA OUTPUTS
        // These carry meaning only under their own qualifier, so they are reported and not judged.
        $display("INFO %0s: %0s after reset, qualified by hd_valid, not checked", "hd_data",
            ^hd_data === 1'bx ? "unknown" : "known");
        $display("INFO %0s: %0s after reset, qualified by hd_valid, not checked", "hd_id",
            ^hd_id === 1'bx ? "unknown" : "known");
        $display("INFO %0s: %0s after reset, qualified by a read data phase, not checked", "ahb_hrdata",
            ^ahb_hrdata === 1'bx ? "unknown" : "known");
        $display("INFO %0s: %0s after reset, test only, not checked", "scan_out",
            ^scan_out === 1'bx ? "unknown" : "known");

        if (failures == 0)
            $display("RESET SIM PASS %0d controls", CONTROLS);
        else
            $display("RESET SIM FAIL %0d of %0d controls", failures, CONTROLS);
        $finish;
    end

endmodule
