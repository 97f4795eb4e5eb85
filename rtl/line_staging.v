// Line staging, where completed words wait per bank until the bank takes them.
module line_staging (
    input           clk,
    input           reset,
    input           scan_en,

    // WORDS FROM THE PACKER
    input           stage_valid,
    input  [375:0]  stage_words,      // words c, c+1, c+2 of the tile stream
    input  [31:0]   stage_rows,       // rows of those words, then of the mask word
    input  [23:0]   stage_data_bank,  // per bank, one-hot choice of word c, c+1 or c+2
    input  [7:0]    stage_mask_bank,
    input           stage_tag,
    input  [127:0]  mask_word,
    output          stage_fits,

    // BANK WRITES
    output [7:0]    ww_valid,
    output [7:0]    ww_urgent,
    output [63:0]   ww_row,
    output [1023:0] ww_data,
    input  [7:0]    ww_grant,

    output [1:0]    tag_held
);

    wire [127:0] word_0 = stage_words[127:0];
    wire [127:0] word_1 = stage_words[255:128];
    wire [127:0] word_2 = {8'd0, stage_words[375:256]};

    wire [7:0] bank_fits;
    wire [7:0] bank_valid;
    wire [7:0] bank_full;
    wire [15:0] bank_tags;

    wire enqueue = stage_valid & stage_fits;

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [2:0] select    = stage_data_bank[3*b +: 3];
            wire       data_here = |select;
            wire       mask_here = stage_mask_bank[b];

            // WORD FOR THIS BANK
            wire [127:0] data_word = ({128{select[0]}} & word_0)
                                   | ({128{select[1]}} & word_1)
                                   | ({128{select[2]}} & word_2);
            wire [7:0]   data_row  = ({8{select[0]}} & stage_rows[7:0])
                                   | ({8{select[1]}} & stage_rows[15:8])
                                   | ({8{select[2]}} & stage_rows[23:16]);

            // The mask word of a row goes ahead of the row's ninth word, which
            // can reach the same bank in the same cycle.
            wire [136:0] mask_entry = {stage_tag, stage_rows[31:24], mask_word};
            wire [136:0] data_entry = {stage_tag, data_row, data_word};

            wire [135:0] head_word;

            // ROOM CHECK
            // Room is judged from the queue's own flops. This cycle's grant is left out, because it comes late
            // through the bank arbiter and would steer every staging register.
            assign bank_fits[b] = (data_here & mask_here) ? ~bank_valid[b] :
                                  (data_here | mask_here) ? ~bank_full[b] :
                                                            1'b1;

            staging_queue u_queue (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (scan_en),
                .push_one    (enqueue & (data_here ^ mask_here)),
                .push_two    (enqueue & data_here & mask_here),
                .two_here    (data_here & mask_here),
                .mask_here   (mask_here),
                .mask_word   (mask_entry),
                .data_word   (data_entry),
                .grant       (ww_grant[b]),
                .head_valid  (bank_valid[b]),
                .full        (bank_full[b]),
                .head_word   (head_word),
                .tag_held    (bank_tags[2*b +: 2])
            );

            assign ww_data[128*b +: 128] = head_word[127:0];
            assign ww_row[8*b +: 8]      = head_word[135:128];
        end
    endgenerate

    assign stage_fits = &bank_fits;
    assign ww_valid   = bank_valid;
    assign ww_urgent  = bank_full;

    assign tag_held[0] = |(bank_tags & 16'h5555);
    assign tag_held[1] = |(bank_tags & 16'haaaa);

endmodule
