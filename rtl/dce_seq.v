module dce_seq #(
    parameter COLUMNS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_reset_n,

    // start and done handshakes
    input  wire        start_req,
    output reg         start_ack,
    output reg         done_req,
    input  wire        done_ack,
    input  wire [7:0]  size_width_m1,
    input  wire [11:0] size_height_m1,

    // input streams
    input  wire        feat_push,
    input  wire        feat_valid_next,
    output wire        feat_allow,
    output wire        feat_allow_after_last,
    output wire        feat_last,
    input  wire        offs_push,
    output wire        offs_allow,
    output wire        offs_allow_after_last,
    output wire        offs_last,
    input  wire        offs_held_next,
    input  wire        wgt_valid,
    input  wire        wgt_push,
    output wire        wgt_allow,
    output wire        wgt_allow_after_last,
    output wire        wgt_last,

    // line buffer and window
    output reg         macro_clock_enable,
    output reg         write_enable,
    output wire [2:0]  write_macro,
    output reg  [7:0]  write_column,
    output reg  [7:0]  read_enable,
    output reg  [7:0]  read_column,
    output reg  [2:0]  read_base,
    output reg         window_clear,
    output reg         window_shift,

    // interpolation pipeline
    output reg         issue,
    output reg         issue_first,
    output reg  [2:0]  issue_channel,
    output reg         s1_valid,
    output reg         s1_first,
    output reg         s2_valid,
    output reg         s2_first,
    output reg         s3_valid,

    // multiply-accumulate pipeline
    input  wire        sample_valid,
    output wire        m0_fire,
    output reg  [2:0]  m0_group,
    input  wire        psum_credit,
    output wire        psum_reserve,
    output reg         m1_valid,
    output reg         m2_valid,
    output reg         m2_clear,
    output reg         m3_valid,
    output reg  [2:0]  m3_group,
    input  wire        psum_valid,
    input  wire        psum_ready
);

    localparam [31:0] GROUPS = (16 + COLUMNS - 1) / COLUMNS;
    localparam [2:0] LAST_GROUP = GROUPS[2:0] - 3'd1;

    localparam [2:0] MODE_IDLE    = 3'd0;
    localparam [2:0] MODE_WAIT    = 3'd1;
    localparam [2:0] MODE_PRELOAD = 3'd2;
    localparam [2:0] MODE_RUN     = 3'd3;
    localparam [2:0] MODE_DRAIN   = 3'd4;

    // crossings from the apb domain
    wire start_req_sync;
    wire done_ack_sync;
    wire apb_reset_sync_n;

    dce_sync #(.WIDTH(3)) u_sync (
        .clk      (clk),
        .async_in ({start_req, done_ack, apb_reset_n}),
        .sync_out ({start_req_sync, done_ack_sync, apb_reset_sync_n})
    );

    wire apb_down = ~apb_reset_sync_n;

    // frame state
    reg        running;
    reg        orphan;
    reg        armed;
    reg        done_pending;
    reg [7:0]  width_m1;
    reg [11:0] height_m1;
    reg [2:0]  mode;
    reg [1:0]  wait_count;
    reg [1:0]  preload;
    reg [11:0] row;
    reg [7:0]  pixel;
    reg [2:0]  step_group;
    reg [2:0]  step_channel;
    reg [2:0]  credits;
    reg        credit_return;
    reg [12:0] rows_started;
    reg [12:0] rows_received;
    reg [11:0] write_row;
    reg [7:0]  feat_column;
    reg [12:0] feat_row;
    reg [7:0]  offs_column;
    reg [12:0] offs_row;
    reg [2:0]  wgt_channel;
    reg [2:0]  wgt_group;
    reg [3:0]  wgt_lead;
    reg [1:0]  out_beat;
    reg        pixel_sent;
    reg [7:0]  out_column;
    reg [11:0] out_row;
    reg [2:0]  m0_channel;
    reg        m1_clear;
    reg        m1_last;
    reg [2:0]  m1_group;
    reg        m2_last;
    reg [2:0]  m2_group;
    reg        read_op;
    reg        pixel_last;
    reg        row_last;
    reg        advance_column_ok;
    reg        out_last_pixel;
    reg [12:0] last_needed;
    reg        row_ready;
    reg [7:0]  macro_row_ok;

    wire take = ~running & armed & start_req_sync & ~apb_down & ~start_ack;
    wire psum_fire = psum_valid & psum_ready;
    wire frame_done = running & psum_fire & (out_beat == 2'd3) & out_last_pixel;

    // step issue, decided one cycle ahead
    wire step_first = (step_group == 3'd0) & (step_channel == 3'd0);
    wire step_last = (step_group == LAST_GROUP) & (step_channel == 3'd7);
    wire credit_ok = (credits != 3'd0) | credit_return;
    wire issue_next = (mode == MODE_RUN) & credit_ok & (~step_first | offs_held_next);
    wire advance_next = issue_next & step_last & ~pixel_last;

    // row start once feature row min(y+3, H-1) is in the line buffer; the wait
    // count lets the registered row checks below catch up with a new row
    wire start_row = (mode == MODE_WAIT) & (wait_count == 2'd2) & row_ready;
    wire preload_next = mode == MODE_PRELOAD;

    // line-buffer read for the window's newest column
    wire       read_next = start_row | preload_next | advance_next;
    wire [7:0] read_column_next = start_row ? 8'd0 : preload_next ? {6'd0, preload} : pixel + 8'd4;
    wire       preload_column_ok = (width_m1[7:2] != 6'd0) | (width_m1[1:0] >= preload);
    wire       column_ok = start_row | (preload_next ? preload_column_ok : advance_column_ok);
    wire [7:0] read_enable_next = {8{read_next & column_ok}} & macro_row_ok;

    // registered row and column checks, each settled before it is used
    wire [12:0] row_plus_three = {1'b0, row} + 13'd3;
    wire [7:0]  row_ok;
    wire [7:0]  macro_row_ok_next;

    genvar index;
    generate
        for (index = 0; index < 7; index = index + 1) begin : g_row_ok
            wire [12:0] frame_row = {1'b0, row} + index;
            assign row_ok[index] = (frame_row >= 13'd3) & (frame_row <= {1'b0, height_m1} + 13'd3);
        end
        for (index = 0; index < 8; index = index + 1) begin : g_macro
            localparam [2:0] MACRO = index;
            wire [2:0] window_row = MACRO + 3'd3 - row[2:0];
            assign macro_row_ok_next[index] = row_ok[window_row];
        end
    endgenerate

    assign row_ok[7] = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pixel_last <= 1'b0;
            row_last <= 1'b0;
            advance_column_ok <= 1'b0;
            out_last_pixel <= 1'b0;
            last_needed <= 13'd0;
            row_ready <= 1'b0;
            macro_row_ok <= 8'd0;
        end else begin
            pixel_last <= pixel == width_m1;
            row_last <= row == height_m1;
            advance_column_ok <= {1'b0, pixel} + 9'd4 <= {1'b0, width_m1};
            out_last_pixel <= (out_column == width_m1) & (out_row == height_m1);
            last_needed <= (row_plus_three > {1'b0, height_m1}) ? {1'b0, height_m1} : row_plus_three;
            row_ready <= rows_received > last_needed;
            macro_row_ok <= macro_row_ok_next;
        end
    end

    // feature writes, one cycle after the decision
    wire write_next = feat_valid_next;

    assign write_macro = write_row[2:0];

    // port acceptance bounds
    wire feat_row_end = feat_push & (feat_column == width_m1);
    wire [12:0] feat_bound = rows_started + 13'd4;
    wire [12:0] feat_row_plus = feat_row + 13'd1;
    wire feat_ok_same = (feat_row < feat_bound) & (feat_row <= {1'b0, height_m1});
    wire feat_ok_plus = (feat_row_plus < feat_bound) & (feat_row_plus <= {1'b0, height_m1});
    wire offs_row_end = offs_push & (offs_column == width_m1);
    wire offs_ok_same = offs_row < rows_started;
    wire offs_ok_plus = (offs_row + 13'd1) < rows_started;

    // the skid buffers pick between the two bounds with their own handshake;
    // once the frame's last partial sum leaves, every bound is already closed
    assign feat_last = feat_column == width_m1;
    assign feat_allow = running & feat_ok_same;
    assign feat_allow_after_last = running & feat_ok_plus;
    assign offs_last = offs_column == width_m1;
    assign offs_allow = running & offs_ok_same;
    assign offs_allow_after_last = running & offs_ok_plus;
    // weight beats of a pixel are taken only once its offset beat is in, so the
    // weight stream stops at the frame's last pixel like the offset stream.
    // wgt_lead counts pixels whose offsets are in and whose weights are not; an
    // offset beat taken in the same cycle opens the weights one cycle later.
    assign wgt_last = (wgt_channel == 3'd7) & (wgt_group == LAST_GROUP);
    wire wgt_pixel_end = wgt_push & wgt_last;

    assign wgt_allow = running & (wgt_lead != 4'd0);
    assign wgt_allow_after_last = running & (wgt_lead > 4'd1);

    // multiply-accumulate issue
    assign m0_fire = sample_valid & wgt_valid & ((m0_channel != 3'd7) | psum_credit);
    assign psum_reserve = m0_fire & (m0_channel == 3'd7);

    // handshakes
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            orphan <= 1'b0;
            armed <= 1'b0;
            start_ack <= 1'b0;
            done_pending <= 1'b0;
            done_req <= 1'b0;
            width_m1 <= 8'd0;
            height_m1 <= 12'd0;
        end else begin
            // a request still high from before a reset is never taken
            if (apb_down) begin
                armed <= 1'b0;
            end else if (!start_req_sync) begin
                armed <= 1'b1;
            end

            if (take) begin
                start_ack <= 1'b1;
                width_m1 <= size_width_m1;
                height_m1 <= size_height_m1;
            end else if (!start_req_sync) begin
                start_ack <= 1'b0;
            end

            if (take) begin
                running <= 1'b1;
            end else if (frame_done) begin
                running <= 1'b0;
            end

            if (take) begin
                orphan <= 1'b0;
            end else if (apb_down & running) begin
                orphan <= 1'b1;
            end

            if (apb_down) begin
                done_pending <= 1'b0;
                done_req <= 1'b0;
            end else begin
                if (frame_done & ~orphan) begin
                    done_pending <= 1'b1;
                end else if (done_pending & ~done_ack_sync) begin
                    done_pending <= 1'b0;
                end
                if (done_ack_sync) begin
                    done_req <= 1'b0;
                end else if (done_pending) begin
                    done_req <= 1'b1;
                end
            end
        end
    end

    // row, pixel and step sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            wait_count <= 2'd0;
            preload <= 2'd0;
            row <= 12'd0;
            pixel <= 8'd0;
            step_group <= 3'd0;
            step_channel <= 3'd0;
            rows_started <= 13'd0;
        end else if (take) begin
            mode <= MODE_WAIT;
            wait_count <= 2'd0;
            preload <= 2'd0;
            row <= 12'd0;
            pixel <= 8'd0;
            step_group <= 3'd0;
            step_channel <= 3'd0;
            rows_started <= 13'd0;
        end else begin
            if (frame_done) begin
                mode <= MODE_IDLE;
            end

            if ((mode == MODE_WAIT) & (wait_count != 2'd2)) begin
                wait_count <= wait_count + 2'd1;
            end

            if (start_row) begin
                mode <= MODE_PRELOAD;
                preload <= 2'd1;
                rows_started <= rows_started + 13'd1;
            end

            if (preload_next) begin
                preload <= preload + 2'd1;
                if (preload == 2'd3) begin
                    mode <= MODE_RUN;
                end
            end

            if (issue_next) begin
                if (step_channel == 3'd7) begin
                    step_channel <= 3'd0;
                    step_group <= (step_group == LAST_GROUP) ? 3'd0 : step_group + 3'd1;
                end else begin
                    step_channel <= step_channel + 3'd1;
                end
                if (step_last) begin
                    if (pixel_last) begin
                        pixel <= 8'd0;
                        if (row_last) begin
                            mode <= MODE_DRAIN;
                        end else begin
                            row <= row + 12'd1;
                            mode <= MODE_WAIT;
                            wait_count <= 2'd0;
                        end
                    end else begin
                        pixel <= pixel + 8'd1;
                    end
                end
            end
        end
    end

    // interpolation pipeline valids and sample-queue credits
    always @(posedge clk) begin
        if (!rst_n) begin
            issue <= 1'b0;
            issue_first <= 1'b0;
            issue_channel <= 3'd0;
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s3_valid <= 1'b0;
            credits <= 3'd6;
            credit_return <= 1'b0;
        end else begin
            issue <= issue_next;
            issue_first <= issue_next & step_first;
            if (issue_next) begin
                issue_channel <= step_channel;
            end
            s1_valid <= issue;
            s1_first <= issue & issue_first;
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s3_valid <= s2_valid;
            credits <= credits + {2'd0, credit_return} - {2'd0, issue_next};
            credit_return <= m0_fire;
        end
    end

    // line-buffer and window control
    always @(posedge clk) begin
        if (!rst_n) begin
            macro_clock_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 8'd0;
            read_column <= 8'd0;
            read_base <= 3'd0;
            read_op <= 1'b0;
            window_clear <= 1'b0;
            window_shift <= 1'b0;
        end else begin
            macro_clock_enable <= write_next | (read_enable_next != 8'd0);
            write_enable <= write_next;
            read_enable <= read_enable_next;
            if (read_next) begin
                read_column <= read_column_next;
                read_base <= row[2:0] - 3'd3;
            end
            read_op <= read_next;
            window_clear <= start_row;
            window_shift <= read_op;
        end
    end

    // feature write position and received rows
    always @(posedge clk) begin
        if (!rst_n) begin
            write_column <= 8'd0;
            write_row <= 12'd0;
            rows_received <= 13'd0;
        end else if (take) begin
            write_column <= 8'd0;
            write_row <= 12'd0;
            rows_received <= 13'd0;
        end else if (write_enable) begin
            if (write_column == width_m1) begin
                write_column <= 8'd0;
                write_row <= write_row + 12'd1;
                rows_received <= rows_received + 13'd1;
            end else begin
                write_column <= write_column + 8'd1;
            end
        end
    end

    // port positions of the feature and offset streams
    always @(posedge clk) begin
        if (!rst_n) begin
            feat_column <= 8'd0;
            feat_row <= 13'd0;
            offs_column <= 8'd0;
            offs_row <= 13'd0;
            wgt_channel <= 3'd0;
            wgt_group <= 3'd0;
            wgt_lead <= 4'd0;
        end else if (take) begin
            feat_column <= 8'd0;
            feat_row <= 13'd0;
            offs_column <= 8'd0;
            offs_row <= 13'd0;
            wgt_channel <= 3'd0;
            wgt_group <= 3'd0;
            wgt_lead <= 4'd0;
        end else begin
            if (wgt_push) begin
                wgt_channel <= wgt_channel + 3'd1;
                if (wgt_channel == 3'd7) begin
                    wgt_group <= (wgt_group == LAST_GROUP) ? 3'd0 : wgt_group + 3'd1;
                end
            end
            if (offs_push & ~wgt_pixel_end) begin
                wgt_lead <= wgt_lead + 4'd1;
            end else if (wgt_pixel_end & ~offs_push) begin
                wgt_lead <= wgt_lead - 4'd1;
            end
            if (feat_push) begin
                if (feat_row_end) begin
                    feat_column <= 8'd0;
                    feat_row <= feat_row_plus;
                end else begin
                    feat_column <= feat_column + 8'd1;
                end
            end
            if (offs_push) begin
                if (offs_row_end) begin
                    offs_column <= 8'd0;
                    offs_row <= offs_row + 13'd1;
                end else begin
                    offs_column <= offs_column + 8'd1;
                end
            end
        end
    end

    // multiply-accumulate steps
    always @(posedge clk) begin
        if (!rst_n) begin
            m0_channel <= 3'd0;
            m0_group <= 3'd0;
            m1_valid <= 1'b0;
            m1_clear <= 1'b0;
            m1_last <= 1'b0;
            m1_group <= 3'd0;
            m2_valid <= 1'b0;
            m2_clear <= 1'b0;
            m2_last <= 1'b0;
            m2_group <= 3'd0;
            m3_valid <= 1'b0;
            m3_group <= 3'd0;
        end else begin
            if (m0_fire) begin
                m0_channel <= m0_channel + 3'd1;
                if (m0_channel == 3'd7) begin
                    m0_group <= (m0_group == LAST_GROUP) ? 3'd0 : m0_group + 3'd1;
                end
            end
            m1_valid <= m0_fire;
            m1_clear <= m0_channel == 3'd0;
            m1_last <= m0_fire & (m0_channel == 3'd7);
            m1_group <= m0_group;
            m2_valid <= m1_valid;
            m2_clear <= m1_clear;
            m2_last <= m1_last;
            m2_group <= m1_group;
            m3_valid <= m2_last;
            m3_group <= m2_group;
        end
    end

    // partial-sum beats of the frame
    // The column and row counters follow the last beat of a pixel one cycle later, so
    // that psum_ready reaches only the beat counter. The next last beat comes at least
    // four cycles later, when out_last_pixel has long settled.
    always @(posedge clk) begin
        if (!rst_n) begin
            out_beat <= 2'd0;
            pixel_sent <= 1'b0;
            out_column <= 8'd0;
            out_row <= 12'd0;
        end else if (take) begin
            out_beat <= 2'd0;
            pixel_sent <= 1'b0;
            out_column <= 8'd0;
            out_row <= 12'd0;
        end else begin
            if (psum_fire) begin
                out_beat <= out_beat + 2'd1;
            end
            pixel_sent <= psum_fire & (out_beat == 2'd3);
            if (pixel_sent) begin
                if (out_column == width_m1) begin
                    out_column <= 8'd0;
                    out_row <= out_row + 12'd1;
                end else begin
                    out_column <= out_column + 8'd1;
                end
            end
        end
    end

endmodule
