// Takes each beat's words from the banks, rotates its record to byte 0 and prepares the expansion controls.
module data_pipeline (
    input                clk,
    input                reset,
    input                scan_en,

    // BEAT ISSUED THIS CYCLE
    input                beat,
    input                beat_last,
    input  [3:0]         beat_id,
    input  [2:0]         beat_bank,
    input  [3:0]         beat_rotation,
    input  [31:0]        beat_mask,

    input  [1023:0]      rd_data,
    input                advance,

    // PACKED RECORD
    output reg           packed_valid,
    output reg           packed_last,
    output reg [3:0]     packed_id,
    output reg [31:0]    packed_mask,
    output reg [255:0]   packed_data,
    output reg [159:0]   packed_moves
);

    // ZERO COUNTS OF ALIGNED BLOCKS
    reg [31:0] pairs;    // 16 x 2 bits
    reg [23:0] quads;    // 8 x 3 bits
    reg [15:0] octets;   // 4 x 4 bits
    reg [4:0]  half;     // zeros in channels 0 to 15
    integer n;

    always @* begin
        for (n = 0; n < 16; n = n + 1)
            pairs[2*n +: 2] = {1'b0, ~beat_mask[2*n]} + {1'b0, ~beat_mask[2*n + 1]};
        for (n = 0; n < 8; n = n + 1)
            quads[3*n +: 3] = {1'b0, pairs[4*n +: 2]} + {1'b0, pairs[4*n + 2 +: 2]};
        for (n = 0; n < 4; n = n + 1)
            octets[4*n +: 4] = {1'b0, quads[6*n +: 3]} + {1'b0, quads[6*n + 3 +: 3]};
        half = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
    end

    // ISSUE REGISTER
    reg        issued_valid;
    reg [31:0] issued_pairs;
    reg [23:0] issued_quads;
    reg [15:0] issued_octets;
    reg [4:0]  issued_half;
    reg        issued_last;
    reg [3:0]  issued_id;
    reg [7:0]  issued_first;
    reg [7:0]  issued_second;
    reg [7:0]  issued_third;
    reg [3:0]  issued_rotation;
    reg [31:0] issued_mask;

    wire issued_clk;

    clock_gate u_issued_gate (
        .clk     (clk),
        .enable  (beat | reset),
        .test_en (scan_en),
        .gclk    (issued_clk)
    );

    always @(posedge clk) begin
        if (reset)
            issued_valid <= 1'b0;
        else
            issued_valid <= beat;
    end

    always @(posedge issued_clk) begin
        issued_last     <= beat_last;
        issued_id       <= beat_id;
        issued_first    <= 8'd1 << beat_bank;
        issued_second   <= 8'd1 << (beat_bank + 3'd1);
        issued_third    <= 8'd1 << (beat_bank + 3'd2);
        issued_rotation <= beat_rotation;
        issued_mask     <= beat_mask;
        issued_pairs    <= pairs;
        issued_quads    <= quads;
        issued_octets   <= octets;
        issued_half     <= half;
    end

    // BANK SELECT
    // Words not read by the beat carry stale or unknown bytes, which the expansion never places on a channel.
    reg [127:0] first_word;
    reg [127:0] second_word;
    reg [127:0] third_word;
    integer i;

    always @* begin
        first_word  = 128'd0;
        second_word = 128'd0;
        third_word  = 128'd0;
        for (i = 0; i < 8; i = i + 1) begin
            first_word  = first_word | ({128{issued_first[i]}} & rd_data[128*i +: 128]);
            second_word = second_word | ({128{issued_second[i]}} & rd_data[128*i +: 128]);
            third_word  = third_word | ({128{issued_third[i]}} & rd_data[128*i +: 128]);
        end
    end

    // ZEROS BELOW EACH CHANNEL
    // Channel c counts one aligned block of zeros for each set bit of c. The block counts are formed at
    // issue and registered, which leaves cycle 8 a sum of five counts at most.
    reg [159:0] zeros_below;
    reg [4:0]   zero_sum;
    integer c;

    always @* begin
        for (c = 0; c < 32; c = c + 1) begin
            zero_sum = 5'd0;
            if (c % 2 == 1)
                zero_sum = zero_sum + {4'd0, ~issued_mask[c - 1]};
            if ((c / 2) % 2 == 1)
                zero_sum = zero_sum + {3'd0, issued_pairs[2*((c / 4) * 2) +: 2]};
            if ((c / 4) % 2 == 1)
                zero_sum = zero_sum + {2'd0, issued_quads[3*((c / 8) * 2) +: 3]};
            if ((c / 8) % 2 == 1)
                zero_sum = zero_sum + {1'b0, issued_octets[4*((c / 16) * 2) +: 4]};
            if (c >= 16)
                zero_sum = zero_sum + issued_half;
            zeros_below[5*c +: 5] = zero_sum;
        end
    end

    // BANK SELECT REGISTER
    reg         selected_valid;
    reg         selected_last;
    reg [3:0]   selected_id;
    reg [3:0]   selected_quad;     // rotation by 0, 4, 8 or 12 bytes, one-hot
    reg [3:0]   selected_byte;     // then by 0 to 3 bytes, one-hot
    reg [31:0]  selected_mask;
    reg [383:0] selected_words;
    reg [159:0] selected_zeros;

    wire selected_clk;

    clock_gate u_selected_gate (
        .clk     (clk),
        .enable  ((advance & issued_valid) | reset),
        .test_en (scan_en),
        .gclk    (selected_clk)
    );

    always @(posedge clk) begin
        if (reset)
            selected_valid <= 1'b0;
        else if (advance)
            selected_valid <= issued_valid;
    end

    always @(posedge selected_clk) begin
        selected_last     <= issued_last;
        selected_id       <= issued_id;
        selected_quad     <= 4'd1 << issued_rotation[3:2];
        selected_byte     <= 4'd1 << issued_rotation[1:0];
        selected_mask     <= issued_mask;
        selected_words    <= {third_word, second_word, first_word};
        selected_zeros    <= zeros_below;
    end

    // BYTE ROTATION
    reg [279:0] by_quad;   // 35 bytes
    reg [255:0] rotated;
    integer r;

    always @* begin
        by_quad = 280'd0;
        rotated = 256'd0;
        for (i = 0; i < 35; i = i + 1)
            for (r = 0; r < 4; r = r + 1)
                by_quad[8*i +: 8] = by_quad[8*i +: 8] | ({8{selected_quad[r]}} & selected_words[8*(i + 4*r) +: 8]);
        for (i = 0; i < 32; i = i + 1)
            for (r = 0; r < 4; r = r + 1)
                rotated[8*i +: 8] = rotated[8*i +: 8] | ({8{selected_byte[r]}} & by_quad[8*(i + r) +: 8]);
    end

    // EXPANSION CONTROLS
    // The compaction of the write side is run on the zero counts alone: where an element moves down at
    // stage s, the expansion moves it back up at the same stage, most significant stage first.
    reg [31:0]  present;
    reg [159:0] distance;
    reg [159:0] moves;
    integer s;
    integer q;

    always @* begin
        present  = selected_mask;
        distance = selected_zeros;
        for (s = 0; s < 5; s = s + 1) begin
            for (q = 0; q < 32; q = q + 1) begin
                if (q + (1 << s) < 32)
                    moves[32*s + q] = present[q + (1 << s)] & distance[5*(q + (1 << s)) + s];
                else
                    moves[32*s + q] = 1'b0;
            end
            for (q = 0; q + (1 << s) < 32; q = q + 1) begin
                if (moves[32*s + q]) begin
                    present[q]         = 1'b1;
                    distance[5*q +: 5] = distance[5*(q + (1 << s)) +: 5];
                end else if (distance[5*q + s]) begin
                    present[q] = 1'b0;
                end
            end
            for (q = 32 - (1 << s); q < 32; q = q + 1) begin
                if (distance[5*q + s])
                    present[q] = 1'b0;
            end
        end
    end

    // PACKED RECORD REGISTER
    wire packed_clk;

    clock_gate u_packed_gate (
        .clk     (clk),
        .enable  ((advance & selected_valid) | reset),
        .test_en (scan_en),
        .gclk    (packed_clk)
    );

    always @(posedge clk) begin
        if (reset)
            packed_valid <= 1'b0;
        else if (advance)
            packed_valid <= selected_valid;
    end

    always @(posedge packed_clk) begin
        packed_last  <= selected_last;
        packed_id    <= selected_id;
        packed_mask  <= selected_mask;
        packed_data  <= rotated;
        packed_moves <= moves;
    end

endmodule
