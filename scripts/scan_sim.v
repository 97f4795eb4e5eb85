`timescale 1ns/1ps

module scan_sim;

    localparam CHAINS    = 8;
    localparam MAX_STEPS = 16384;   // shift cycles per chain, four times the flush length
    localparam MARGIN    = 64;      // cycles of flush beyond the longest chain

    // SHIFT CLOCKS
    // Both run at 10 ns as in the shift mode. hclk trails clk by a quarter period, so that a flop on the other
    // clock than its chain takes its bit at a different edge and changes the measured length.
    reg clk  = 1'b0;
    reg hclk = 1'b0;

    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 hclk = ~hclk;
    end

    // PORTS
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    tile_cache dut (
        .clk (clk), .rst_n (1'b1), .hclk (hclk), .ahb_hresetn (1'b1),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
        .wr_valid (1'b0), .wr_ready (), .wr_data (256'd0), .wr_layer (2'd0), .wr_tile_x (9'd0),
        .wr_tile_y (9'd0), .wr_readers (4'd0),
        .hd_valid (), .hd_ready (1'b1), .hd_data (), .hd_last (), .hd_id (),
        .rq_valid (1'b0), .rq_ready (), .rq_layer (2'd0), .rq_x (12'd0), .rq_y (12'd0), .rq_width (3'd0),
        .rq_height (3'd0), .rq_id (4'd0),
        .rl_valid (1'b0), .rl_ready (), .rl_layer (2'd0), .rl_tile_x (9'd0), .rl_tile_y (9'd0),
        .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0), .ahb_hsize (3'd2),
        .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (32'd0), .ahb_hready (1'b1), .ahb_hreadyout (),
        .ahb_hrdata (), .ahb_hresp ()
    );

    // STITCHED LENGTHS
    // One line per chain from the database trace: chain, length and parity, with -1 where the trace failed.
    integer expected_length [0:CHAINS-1];
    integer expected_parity [0:CHAINS-1];
    integer flush = MARGIN;
    integer steps;
    integer file, chain, length, parity;
    string  chain_file;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_length[chain] = -1;
            expected_parity[chain] = -1;
        end
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SIMULATION FAIL: no +chains file");
            $finish;
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("SIMULATION FAIL: cannot open %0s", chain_file);
            $finish;
        end
        while ($fscanf(file, "%d %d %d", chain, length, parity) == 3) begin
            if (chain >= 0 && chain < CHAINS) begin
                expected_length[chain] = length;
                expected_parity[chain] = parity;
                if (length + MARGIN > flush)
                    flush = length + MARGIN;
            end
        end
        $fclose(file);
        steps = 4 * flush;
        if (steps > MAX_STEPS) begin
            $display("SIMULATION FAIL: chains too long for %0d shift cycles", MAX_STEPS);
            $finish;
        end
    end

    // STIMULUS
    // A run of 0s, a run of 1s, then two runs of a 32-bit LFSR, each run as long as the flush.
    reg [31:0] lfsr [0:CHAINS-1];
    reg        sent [0:CHAINS*MAX_STEPS-1];
    integer    seeded;

    initial begin
        for (seeded = 0; seeded < CHAINS; seeded = seeded + 1)
            lfsr[seeded] = 32'h1357_9bdf ^ (seeded * 32'h0101_0101 + 1);
    end

    function next_bit(input integer c, input integer step);
        begin
            if (step < flush)
                next_bit = 1'b0;
            else if (step < 2 * flush)
                next_bit = 1'b1;
            else begin
                next_bit = lfsr[c][0];
                lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'hA300_0000 : 32'd0);
            end
        end
    endfunction

    // SHIFT AND COMPARE
    // scan_out is sampled at the falling edge, after the rising edge that ended step - 1, so the bit out at
    // that step entered at step - length.
    integer clk_step = 0;
    integer hclk_step = 0;
    integer wrong [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer measured [0:CHAINS-1];
    reg     level [0:CHAINS-1];
    integer c;

    initial begin
        for (c = 0; c < CHAINS; c = c + 1) begin
            wrong[c] = 0;
            compared[c] = 0;
            measured[c] = -1;
        end
    end

    task shift(input integer c, input integer step);
        reg expected;
        begin
            if (expected_length[c] >= 0 && step >= expected_length[c]) begin
                expected = sent[c * MAX_STEPS + step - expected_length[c]] ^ expected_parity[c][0];
                compared[c] = compared[c] + 1;
                if (scan_out[c] !== expected)
                    wrong[c] = wrong[c] + 1;
            end
            if (step == flush)
                level[c] = scan_out[c];
            else if (step > flush && measured[c] < 0 && (level[c] === 1'b0 || level[c] === 1'b1)
                     && scan_out[c] !== level[c])
                measured[c] = step - flush;
            sent[c * MAX_STEPS + step] = next_bit(c, step);
            scan_in[c] = sent[c * MAX_STEPS + step];
        end
    endtask

    always @(negedge clk) begin
        if (steps > 0 && clk_step < steps) begin
            for (c = 0; c < CHAINS - 1; c = c + 1)
                shift(c, clk_step);
            clk_step = clk_step + 1;
        end
    end

    always @(negedge hclk) begin
        if (steps > 0 && hclk_step < steps) begin
            shift(CHAINS - 1, hclk_step);
            hclk_step = hclk_step + 1;
        end
    end

    // RESULTS
    function string figure(input integer value);
        if (value < 0)
            figure = "none";
        else
            figure = $sformatf("%0d", value);
    endfunction

    integer failures = 0;
    reg     pass;

    initial begin
        wait (steps > 0 && clk_step == steps && hclk_step == steps);
        for (c = 0; c < CHAINS; c = c + 1) begin
            pass = expected_length[c] >= 0 && measured[c] == expected_length[c]
                && level[c] === expected_parity[c][0] && wrong[c] == 0 && compared[c] > 0;
            if (!pass)
                failures = failures + 1;
            $display({"%0s chain %0d (%0s): length %0s measured, %0s in the database, ",
                "parity %0s measured, %0s in the database, %0d of %0d bits wrong"},
                pass ? "PASS" : "FAIL", c, c == CHAINS - 1 ? "hclk" : "clk",
                figure(measured[c]), figure(expected_length[c]),
                figure(level[c] === 1'b0 ? 0 : level[c] === 1'b1 ? 1 : -1), figure(expected_parity[c]),
                wrong[c], compared[c]);
        end
        $display("%0d shift cycles per chain, flush runs of %0d", steps, flush);
        if (failures == 0)
            $display("SIMULATION PASS %0d chains", CHAINS);
        else
            $display("SIMULATION FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
