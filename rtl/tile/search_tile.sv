// Search tile: census block matching over one stripe with R interleaved rows.
module search_tile #(
    parameter int TILE = 0,
    parameter int R    = 2,
    parameter int HEIGHT0 = 800   // level-0 rows, a multiple of 20
) (
    input  logic        core_clk,
    input  logic        core_rst,

    // PASS CONTROL
    input  logic [1:0]  level,
    input  logic        temporal_use,
    input  logic [12:0] texture_threshold,
    input  logic        start,
    output logic        busy,

    // REFERENCE BROADCAST
    input  logic        ref_valid,
    output logic        ref_ready,
    input  logic [9:0]  ref_row,
    input  logic [8:0]  ref_word,
    input  logic [71:0] ref_data,

    // CURRENT LUMA
    input  logic        cur_valid,
    output logic        cur_ready,
    input  logic [9:0]  cur_row,
    input  logic [8:0]  cur_word,
    input  logic [31:0] cur_data,

    // SEED STREAMS
    input  logic        tmp_valid,
    output logic        tmp_ready,
    input  logic [11:0] tmp_data,
    input  logic        crs_valid,
    output logic        crs_ready,
    input  logic [11:0] crs_data,

    // LEFT SEED CHAIN
    input  logic        left_in_valid,
    input  logic [9:0]  left_in_row,
    input  logic [10:0] left_in_vec,
    output logic        left_out_valid,
    output logic [9:0]  left_out_row,
    output logic [10:0] left_out_vec,

    // RESULTS
    input  logic [9:0]  row_credit,
    output logic        res_valid,
    output logic [9:0]  res_row,
    output logic [8:0]  res_col,
    output logic [17:0] res_entry,
    output logic [11:0] res_stored,
    output logic        trace_valid,
    output logic [9:0]  trace_row,
    output logic [8:0]  trace_col,
    output logic [2:0]  trace_slot,
    output logic [10:0] trace_center,
    output logic [71:0] trace_costs
);

    // SCHEDULE CONSTANTS
    localparam int WARM         = 8;       // steps before the first pixel of a row
    localparam int LAG          = 2;       // steps between consecutive rows of a group
    localparam int BAND_LATENCY = 5;       // fetch to window, equal to the band slice
    localparam int LANE_LATENCY = 3;
    localparam int TREE_LATENCY = 4;       // two compare levels, running winner, fetch register
    localparam int PAD          = 6 * R - BAND_LATENCY - LANE_LATENCY - TREE_LATENCY;
    localparam int TAG_DEPTH    = BAND_LATENCY + LANE_LATENCY + PAD;

    // STORE SIZES
    localparam int STORE_WORDS  = 82;      // 320 columns plus 4 each side, 4 pixels a word
    localparam int LUMA_SLOTS   = R + 3;   // rows per parity bank
    localparam int LUMA_RING    = 2 * LUMA_SLOTS;
    localparam int LUMA_DEPTH   = LUMA_SLOTS * STORE_WORDS;
    localparam int LUMA_AW      = $clog2(LUMA_DEPTH);
    localparam int TMP_SLOTS    = 2 * R - 1;
    localparam int TMP_DEPTH    = TMP_SLOTS * 320;
    localparam int TMP_AW       = $clog2(TMP_DEPTH);
    localparam int CRS_SLOTS    = R <= 2 ? 2 : 4;
    localparam int CRS_DEPTH    = CRS_SLOTS * 160;
    localparam int CRS_AW       = $clog2(CRS_DEPTH);
    localparam int CW           = R > 1 ? $clog2(R) : 1;
    localparam int TW           = TMP_SLOTS > 1 ? $clog2(TMP_SLOTS) : 1;

    if (PAD < 0) begin : gen_check_pad
        $error("search_tile: the predictor loop does not fit in 6R cycles");
    end
    if (R < 1 || R > 4) begin : gen_check_r
        $error("search_tile: R must be 1 to 4");
    end

    // TYPES
    typedef struct packed {
        logic              valid;
        logic [2:0]        slot;
        logic [8:0]        x;
        logic [10:0]       xa;
        logic [9:0]        y;
        logic [10:0]       col;            // window center
        logic [9:0]        row;
        logic [12:0]       texture;
        logic signed [5:0] cu;
        logic signed [4:0] cv;
        logic              at_umin;
        logic              at_umax;
        logic              at_vmin;
        logic              at_vmax;
    } tag_t;

    typedef struct packed {
        logic [7:0]        cost;
        logic signed [5:0] u;
        logic signed [4:0] v;
        logic [10:0]       colnext;
        logic [10:0]       colw;
        logic [9:0]        row;
    } node_t;

    typedef struct packed {
        logic [7:0]        cost;
        logic [1:0]        dv;             // offset plus one
        logic [1:0]        du;
    } entry_t;

    typedef struct packed {
        logic signed [5:0] umin;
        logic signed [5:0] umax;
        logic signed [4:0] vmin;
        logic signed [4:0] vmax;
    } bounds_t;

    typedef struct packed {
        logic [34:0][7:0]      luma;       // row i of 7, column j of 5 at 5i+j
        logic [3:0][2:0][23:0] desc;       // columns x-2 .. x+1, rows y-1 .. y+1
        logic [2:0][10:0]      hist_h;
        logic [3:0][9:0]       hist_v;
        logic [2:0][12:0]      tex;        // x-1 .. x+1
        bounds_t               bounds_previous;
    } context_t;


    function automatic entry_t pick(input entry_t first, input entry_t second);
        return second.cost < first.cost ? second : first;
    endfunction

    // Constant multiples are a lookup or a sum of shifts, so that synthesis does not spend DSP blocks on them.
    function automatic logic [LUMA_AW-1:0] luma_base(input logic [2:0] ring_slot);
        for (int k = 0; k < 8; k++)
            if (ring_slot == 3'(k))
                return LUMA_AW'(k * STORE_WORDS);
        return '0;
    endfunction

    function automatic logic [10:0] row_base_320(input logic [2:0] ring_slot);
        return {ring_slot, 8'b0} + 11'({ring_slot, 6'b0});
    endfunction

    // Minimum of four with ties to the first, from six compares that run in parallel.
    function automatic entry_t pick4(input entry_t n0, input entry_t n1, input entry_t n2, input entry_t n3);
        logic l10, l20, l30, l21, l31, l32;
        l10 = n1.cost < n0.cost;
        l20 = n2.cost < n0.cost;
        l30 = n3.cost < n0.cost;
        l21 = n2.cost < n1.cost;
        l31 = n3.cost < n1.cost;
        l32 = n3.cost < n2.cost;
        if (!l10 && !l20 && !l30)
            return n0;
        if (l10 && !l21 && !l31)
            return n1;
        if (l20 && l21 && !l32)
            return n2;
        return n3;
    endfunction

    // A clamped offset takes the center, index 1.
    function automatic logic [1:0] offset_index(input logic [1:0] index, input logic at_min, input logic at_max);
        return (index == 2'd0 && at_min) || (index == 2'd2 && at_max) ? 2'd1 : index;
    endfunction

    function automatic logic [7:0] absdiff(input logic [7:0] a, input logic [7:0] b);
        return a > b ? a - b : b - a;
    endfunction

    // LEVEL GEOMETRY
    logic [1:0]  lvl;
    logic        use_temporal;
    logic [12:0] threshold;
    logic [9:0]  height;
    logic [8:0]  stripe;
    logic [10:0] x0;
    logic [5:0]  range_x;
    logic [4:0]  range_y;
    logic [9:0]  step_count;              // WARM + stripe + 1
    logic [10:0] width_m1;
    logic [10:0] width_m2;
    logic [9:0]  height_m1;
    logic [10:0] column_mask;             // columns below range_x have these bits clear
    logic [9:0]  row_mask;
    logic [10:0] right_limit;             // width - range_x
    logic [9:0]  bottom_limit;            // height - range_y
    logic [9:0]  read_row_limit [4:6];    // height - 1 - (i - 3) for luma read row i
    logic [8:0]  cur_word_offset;         // stream word of store word 1
    logic [8:0]  store_low, store_high;   // store columns that hold image pixels
    logic [8:0]  cur_last_word;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            logic [1:0] next_level;
            next_level = core_rst ? 2'd0 : level == 2'd3 ? 2'd2 : level;
            height     <= 10'(HEIGHT0) >> next_level;
            width_m1   <= (11'd1280 >> next_level) - 11'd1;
            width_m2   <= (11'd1280 >> next_level) - 11'd2;
            height_m1  <= (10'(HEIGHT0) >> next_level) - 10'd1;
            column_mask  <= ~((11'd32 >> next_level) - 11'd1);
            row_mask     <= ~((10'd16 >> next_level) - 10'd1);
            right_limit  <= (11'd1280 >> next_level) - (11'd32 >> next_level);
            bottom_limit <= (10'(HEIGHT0) >> next_level) - (10'd16 >> next_level);
            for (int i = 4; i < 7; i++)
                read_row_limit[i] <= (10'(HEIGHT0) >> next_level) - 10'(i - 2);
            stripe     <= 9'd320 >> next_level;
            x0         <= 11'(TILE * 320) >> next_level;
            range_x    <= 6'd32 >> next_level;
            range_y    <= 5'd16 >> next_level;
            step_count <= 10'(WARM + 1) + (10'd320 >> next_level);
            cur_word_offset <= 9'(TILE * 80) >> next_level;
            store_low       <= TILE == 0 ? 9'd4 : 9'd0;
            store_high      <= (9'd320 >> next_level) + (TILE == 3 ? 9'd3 : 9'd7);
            cur_last_word   <= TILE == 3 ? (9'd320 >> next_level) - 9'd1 : 9'((TILE + 1) * 80) >> next_level;
        end
    end

    // The search range is a power of two, so the near-edge tests are masks, and the far-edge tests compare
    // against limits set at start. Only the low bits of the distances to the edges are kept.
    function automatic bounds_t bounds_of(input logic [10:0] xa, input logic [9:0] y);
        bounds_t b;
        b.umin = (xa & column_mask) == '0 ? -6'(xa) : -6'(range_x);
        b.umax = xa > right_limit ? 6'(width_m1 - xa) : 6'(range_x) - 6'sd1;
        b.vmin = (y & row_mask) == '0 ? -5'(y) : -5'(range_y);
        b.vmax = y > bottom_limit ? 5'(height_m1 - y) : 5'(range_y) - 5'sd1;
        return b;
    endfunction

    // PASS CONTROL
    logic [17:0] result_count;
    logic [17:0] result_last;

    always_ff @(posedge core_clk)
        result_last <= (18'(320 * HEIGHT0) >> {lvl, 1'b0}) - 18'd1;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            busy         <= 1'b0;
            lvl          <= 2'd0;
            use_temporal <= 1'b0;
            threshold    <= 13'd160;
            result_count <= '0;
        end else if (start) begin
            busy         <= 1'b1;
            lvl          <= level == 2'd3 ? 2'd2 : level;
            use_temporal <= temporal_use;
            threshold    <= texture_threshold;
            result_count <= '0;
        end else if (res_valid) begin
            result_count <= result_count + 18'd1;
            if (result_count == result_last)
                busy <= 1'b0;
        end
    end

    // The textured bit of a seed is not used, and left seeds are kept by row mod 64.
    logic unused_inputs;

    assign unused_inputs = ^{tmp_data[11], crs_data[11], left_in_row[9:6]};

    // ROW PROGRESS
    logic [9:0]  rows_finished;           // rows whose last step has run, in row order
    logic [10:0] free_top;

    // CURRENT LUMA STORE
    logic [2:0]  luma_map [16];           // ring slot of row mod 16
    logic [2:0]  luma_next [2];
    logic [9:0]  luma_open_row;
    logic        luma_open;
    logic [2:0]  luma_open_slot;
    logic [10:0] cur_rows_done;
    logic        cur_accept;

    always_ff @(posedge core_clk)
        free_top <= core_rst || start ? 11'(LUMA_RING - 3) : 11'(rows_finished) + 11'(LUMA_RING - 3);

    assign cur_ready  = busy && !start && 11'(cur_row) < free_top;
    assign cur_accept = cur_valid && cur_ready;

    // The write takes three cycles: capture, ring slot, address.
    logic        cw1_valid, cw1_last;
    logic [9:0]  cw1_row;
    logic [6:0]  cw1_word;
    logic [31:0] cw1_data;
    logic        cw2_valid;
    logic        cw2_odd;
    logic [2:0]  cw2_slot;
    logic [6:0]  cw2_word;
    logic [31:0] cw2_data;
    logic        cw3_valid [2];
    logic [LUMA_AW-1:0] cw3_address;
    logic [31:0] cw3_data;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            cw1_valid     <= 1'b0;
            cw2_valid     <= 1'b0;
            cw3_valid[0]  <= 1'b0;
            cw3_valid[1]  <= 1'b0;
            luma_open     <= 1'b0;
            luma_open_row <= '0;
            luma_next[0]  <= '0;
            luma_next[1]  <= '0;
            cur_rows_done <= '0;
        end else begin
            logic       new_row;
            logic [2:0] slot_now;
            cw1_valid <= cur_accept;
            cw1_last  <= cur_word == cur_last_word;
            cw1_row   <= cur_row;
            cw1_word  <= 7'(cur_word + 9'd1 - cur_word_offset);
            cw1_data  <= cur_data;

            new_row  = !luma_open || cw1_row != luma_open_row;
            slot_now = new_row ? luma_next[cw1_row[0]] : luma_open_slot;
            cw2_valid <= cw1_valid;
            cw2_odd   <= cw1_row[0];
            cw2_slot  <= slot_now;
            cw2_word  <= cw1_word;
            cw2_data  <= cw1_data;
            if (cw1_valid) begin
                if (new_row) begin
                    luma_open               <= 1'b1;
                    luma_open_row           <= cw1_row;
                    luma_open_slot          <= slot_now;
                    luma_map[cw1_row[3:0]]  <= slot_now;
                    luma_next[cw1_row[0]]   <= slot_now == 3'(LUMA_SLOTS - 1) ? 3'd0 : slot_now + 3'd1;
                end
                if (cw1_last)
                    cur_rows_done <= 11'(cw1_row) + 11'd1;
            end

            cw3_valid[0] <= cw2_valid && !cw2_odd;
            cw3_valid[1] <= cw2_valid && cw2_odd;
            cw3_address  <= luma_base(cw2_slot) + LUMA_AW'(cw2_word);
            cw3_data     <= cw2_data;
        end
    end

    logic [LUMA_AW-1:0] luma_read_address [2];
    logic [31:0]        luma_read_data [2];

    for (genvar p = 0; p < 2; p++) begin : gen_luma_bank
        tile_ram #(.DEPTH(LUMA_DEPTH), .WIDTH(32), .OUTPUT(1)) u_luma (
            .clk          (core_clk),
            .write_enable (cw3_valid[p]),
            .write_address(cw3_address),
            .write_data   (cw3_data),
            .read_address (luma_read_address[p]),
            .read_data    (luma_read_data[p])
        );
    end

    // TEMPORAL SEED STORE
    logic [TW-1:0] tmp_map [8];
    logic [8:0]  tmp_free [TMP_SLOTS];    // columns of the slot that may be overwritten
    logic [TW-1:0] tmp_slot;
    logic [9:0]  tmp_row;
    logic [8:0]  tmp_col;
    logic [10:0] tmp_rows_done;
    logic        tmp_accept;
    logic        tmp_write;
    logic        tmp_consume;
    logic [TW-1:0] tmp_consume_slot;
    logic [8:0]  tmp_consume_col;
    logic [TMP_AW-1:0] tmp_read_address;
    logic [10:0] tmp_read_data;

    logic [8:0]  tmp_free_current;        // copy of tmp_free of the slot being written
    logic        tmp_last_column;

    assign tmp_ready  = busy && !start && (!use_temporal || tmp_col < tmp_free_current);
    assign tmp_accept = tmp_valid && tmp_ready;
    assign tmp_write  = tmp_accept && use_temporal;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            tmp_slot         <= '0;
            tmp_row          <= '0;
            tmp_col          <= '0;
            tmp_rows_done    <= '0;
            tmp_free_current <= 9'd320;
            tmp_last_column  <= 1'b0;
            for (int k = 0; k < TMP_SLOTS; k++)
                tmp_free[k] <= 9'd320;
        end else begin
            logic          row_end;
            logic [TW-1:0] slot_next;
            row_end   = tmp_write && tmp_last_column;
            slot_next = !row_end ? tmp_slot : tmp_slot == TW'(TMP_SLOTS - 1) ? '0 : tmp_slot + TW'(1);
            if (tmp_consume)
                tmp_free[tmp_consume_slot] <= tmp_consume_col;
            if (tmp_consume && tmp_consume_slot == slot_next)
                tmp_free_current <= tmp_consume_col;
            else if (row_end)
                tmp_free_current <= tmp_free[slot_next];
            if (tmp_write) begin
                tmp_last_column <= !row_end && tmp_col + 9'd2 == stripe;
                if (row_end) begin
                    tmp_col                <= '0;
                    tmp_row                <= tmp_row + 10'd1;
                    tmp_rows_done          <= 11'(tmp_row) + 11'd1;
                    tmp_map[tmp_row[2:0]]  <= tmp_slot;
                    tmp_free[tmp_slot]     <= '0;
                    tmp_slot               <= slot_next;
                end else begin
                    tmp_col <= tmp_col + 9'd1;
                end
            end
        end
    end

    tile_ram #(.DEPTH(TMP_DEPTH), .WIDTH(11), .OUTPUT(1)) u_temporal (
        .clk          (core_clk),
        .write_enable (tmp_write),
        .write_address(TMP_AW'(row_base_320(3'(tmp_slot))) + TMP_AW'(tmp_col)),
        .write_data   (tmp_data[10:0]),
        .read_address (tmp_read_address),
        .read_data    (tmp_read_data)
    );

    // COARSE SEED STORE
    logic [9:0]  crs_row;
    logic [7:0]  crs_col;
    logic [10:0] crs_rows_done;
    logic        crs_accept;
    logic        crs_write;
    logic [CRS_AW-1:0] crs_read_address;
    logic [10:0] crs_read_data;

    logic [10:0] crs_top;                 // coarse rows below this may be written
    logic        crs_last_column;

    always_ff @(posedge core_clk)
        crs_top <= core_rst || start ? 11'(CRS_SLOTS) : 11'(rows_finished >> 1) + 11'(CRS_SLOTS);

    assign crs_ready  = busy && !start && (lvl == 2'd2 || 11'(crs_row) < crs_top);
    assign crs_accept = crs_valid && crs_ready;
    assign crs_write  = crs_accept && lvl != 2'd2;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            crs_row         <= '0;
            crs_col         <= '0;
            crs_rows_done   <= '0;
            crs_last_column <= 1'b0;
        end else if (crs_write) begin
            crs_last_column <= !crs_last_column && 9'(crs_col) + 9'd2 == (stripe >> 1);
            if (crs_last_column) begin
                crs_col       <= '0;
                crs_row       <= crs_row + 10'd1;
                crs_rows_done <= 11'(crs_row) + 11'd1;
            end else begin
                crs_col <= crs_col + 8'd1;
            end
        end
    end

    tile_ram #(.DEPTH(CRS_DEPTH), .WIDTH(11), .OUTPUT(1)) u_coarse (
        .clk          (core_clk),
        .write_enable (crs_write),
        .write_address(CRS_AW'(row_base_320(3'(crs_row % 10'(CRS_SLOTS))) >> 1) + CRS_AW'(crs_col)),
        .write_data   (crs_data[10:0]),
        .read_address (crs_read_address),
        .read_data    (crs_read_data)
    );

    // LEFT SEED BUFFER
    logic [63:0] left_present;
    logic        left_consume;
    logic [5:0]  left_consume_row;
    logic [5:0]  left_read_row;
    logic [10:0] left_read_data;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            left_present <= '0;
        end else begin
            if (left_consume)
                left_present[left_consume_row] <= 1'b0;
            if (left_in_valid)
                left_present[left_in_row[5:0]] <= 1'b1;
        end
    end

    tile_lutram #(.DEPTH(64), .WIDTH(11)) u_left (
        .clk          (core_clk),
        .write_enable (left_in_valid),
        .write_address(left_in_row[5:0]),
        .write_data   (left_in_vec),
        .read_address (left_read_row),
        .read_data    (left_read_data)
    );

    // UPPER SEED BUFFER
    logic        upper_write;
    logic [8:0]  upper_write_col;
    logic [10:0] upper_write_vec;
    logic [8:0]  upper_read_col;
    logic [10:0] upper_read_data;

    tile_ram #(.DEPTH(320), .WIDTH(11), .OUTPUT(1)) u_upper (
        .clk          (core_clk),
        .write_enable (upper_write),
        .write_address(upper_write_col),
        .write_data   (upper_write_vec),
        .read_address (upper_read_col),
        .read_data    (upper_read_data)
    );

    // ROW GROUP GATE
    logic [R-1:0] c_active;
    logic [9:0]   c_row       [R];
    logic [9:0]   c_step      [R];
    logic [10:0]  c_next_row  [R];
    logic [10:0]  ring_top_row;
    logic         gate_open;
    logic         gate_in_image, gate_left_ok;
    logic [10:0]  gate_last_row, gate_ref_need, gate_cur_need;
    logic [10:0]  gate_group_row;

    // The gate takes three cycles. Context 0 samples it at least seven cycles after a launch, and its inputs only
    // advance.
    always_ff @(posedge core_clk) begin
        logic [10:0] bottom;
        bottom         = 11'(height_m1);
        gate_group_row <= c_next_row[0];
        gate_in_image  <= c_next_row[0] <= bottom;
        gate_last_row  <= c_next_row[0] + 11'(R - 1) > bottom ? bottom : c_next_row[0] + 11'(R - 1);

        gate_ref_need <= gate_last_row + 11'(range_y) + 11'd2 > bottom ? bottom : gate_last_row + 11'(range_y) + 11'd2;
        gate_cur_need <= gate_last_row + 11'd3 > bottom ? bottom : gate_last_row + 11'd3;
        gate_left_ok  <= 1'b1;
        if (TILE > 0)
            for (int r = 0; r < R; r++)
                if (gate_group_row + 11'(r) <= gate_last_row && !left_present[6'(gate_group_row + 11'(r))])
                    gate_left_ok <= 1'b0;

        gate_open <= gate_in_image
                  && ring_top_row > gate_ref_need
                  && cur_rows_done > gate_cur_need
                  && (!use_temporal || tmp_rows_done > gate_last_row)
                  && (lvl == 2'd2 || crs_rows_done > (gate_last_row >> 1))
                  && gate_left_ok
                  && 11'(row_credit) > gate_last_row;
    end

    // PERIOD COUNTERS
    logic [2:0] slot;
    logic [CW-1:0] ctx;
    logic [CW-1:0] next_ctx;

    assign next_ctx = ctx == CW'(R - 1) ? '0 : ctx + CW'(1);

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            slot <= '0;
            ctx  <= '0;
        end else begin
            slot <= slot == 3'd5 ? 3'd0 : slot + 3'd1;
            if (slot == 3'd5)
                ctx <= next_ctx;
        end
    end

    // PREPARATION OF THE NEXT PERIOD
    logic               d_continuing, d_active, d_predecessor_ok, d_gate, d_in_image;
    logic [9:0]         d_next_step;
    logic [9:0]         d_row;
    logic [9:0]         d_launch_row;
    logic               p_active;
    logic [9:0]         p_step;
    logic [9:0]         p_row;
    logic               p_launch;
    logic               p_finish;
    logic signed [10:0] p_x;              // pixel, negative during warm-up
    logic [10:0]        p_xa;
    logic               p_pixel;          // 0 <= p_x < stripe
    logic               p_fit;            // 1 <= p_x <= stripe
    bounds_t            p_bounds;
    logic               p_top;            // row 0, no upper seed
    logic [10:0]        q_left;
    logic [3:0]         p_read_rows [7];  // ring index bits of rows y-3 .. y+3, clamped to the image
    logic [6:0]         p_read_word;
    logic [1:0]         p_read_byte;

    // decision in slots 0 and 1
    always_ff @(posedge core_clk) begin
        if (slot == 3'd0) begin
            logic [10:0]   row;
            logic [CW-1:0] predecessor;
            row         = c_next_row[next_ctx];
            predecessor = next_ctx == '0 ? CW'(R - 1) : next_ctx - CW'(1);
            d_active         <= c_active[next_ctx];
            d_continuing     <= c_active[next_ctx] && c_step[next_ctx] + 10'd1 < step_count;
            d_next_step      <= c_step[next_ctx] + 10'd1;
            d_row            <= c_row[next_ctx];
            d_launch_row     <= row[9:0];
            d_in_image       <= row < 11'(height);
            d_gate           <= next_ctx != '0 || gate_open;
            d_predecessor_ok <= row == 11'd0 || 11'(rows_finished) >= row
                             || (c_active[predecessor] && 11'(c_row[predecessor]) == row - 11'd1
                                 && c_step[predecessor] >= 10'(LAG));
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            p_active <= 1'b0;
            p_launch <= 1'b0;
            p_finish <= 1'b0;
            p_step   <= '0;
            p_row    <= '0;
            p_x      <= '0;
            p_xa     <= '0;
            p_pixel  <= 1'b0;
            p_fit    <= 1'b0;
        end else if (slot == 3'd1) begin
            logic launch;
            launch = !d_continuing && d_in_image && d_predecessor_ok && d_gate;
            p_finish <= d_active && !d_continuing;
            p_launch <= launch;
            if (d_continuing) begin
                p_active <= 1'b1;
                p_step   <= d_next_step;
                p_row    <= d_row;
                p_x      <= 11'(d_next_step) - 11'(WARM);
                p_xa     <= x0 + 11'(d_next_step) - 11'(WARM);
                p_pixel  <= d_next_step >= 10'(WARM) && d_next_step < 10'(WARM) + 10'(stripe);
                p_fit    <= d_next_step > 10'(WARM) && d_next_step <= 10'(WARM) + 10'(stripe);
            end else begin
                p_active <= launch;
                p_step   <= '0;
                p_row    <= d_launch_row;
                p_x      <= -11'(WARM);
                p_xa     <= x0 - 11'(WARM);
                p_pixel  <= 1'b0;
                p_fit    <= 1'b0;
            end
        end
    end

    // The temporal, coarse and upper reads start in slot 1 from the decision registers, because the block RAMs
    // take two cycles. Only a continuing row uses the values.
    logic [8:0] seed_read_x;

    assign seed_read_x      = d_next_step[8:0] - 9'(WARM);
    assign tmp_read_address = TMP_AW'(row_base_320(3'(tmp_map[d_row[2:0]]))) + TMP_AW'(seed_read_x);
    assign crs_read_address = CRS_AW'(row_base_320(3'(d_row[9:1] % 9'(CRS_SLOTS))) >> 1) + CRS_AW'(seed_read_x[8:1]);
    assign upper_read_col   = seed_read_x;

    // left seed read in slot 2
    assign left_read_row    = p_row[5:0];

    always_ff @(posedge core_clk) begin
        tmp_consume      <= !core_rst && !start && slot == 3'd2 && p_active && p_pixel && use_temporal;
        tmp_consume_slot <= tmp_map[p_row[2:0]];
        tmp_consume_col  <= p_x[8:0] + 9'd1;
    end
    assign left_consume     = slot == 3'd2 && p_active && p_x == 11'sd0 && TILE > 0;
    assign left_consume_row = p_row[5:0];

    always_ff @(posedge core_clk) begin
        if (slot == 3'd2) begin
            logic signed [10:0] store;
            q_left       <= left_read_data;
            p_bounds     <= bounds_of(p_xa, p_row);
            p_top        <= p_row == 10'd0;
            for (int i = 0; i < 3; i++)
                p_read_rows[i] <= p_row[9:2] == '0 && p_row[1:0] < 2'(3 - i) ? 4'd0 : 4'(p_row) - 4'(3 - i);
            p_read_rows[3] <= 4'(p_row);
            for (int i = 4; i < 7; i++)
                p_read_rows[i] <= p_row > read_row_limit[i] ? 4'(height_m1) : 4'(p_row) + 4'(i - 3);
            // store column of image column x + 5, clamped to the image and to the store
            store = p_x + 11'sd9;
            store = store < 11'(store_low) ? 11'(store_low) : store > 11'(store_high) ? 11'(store_high) : store;
            p_read_word <= 7'(store >>> 2);
            p_read_byte <= 2'(store);
        end
    end

    // SEED CLAMP
    // One clamp and one adder serve the groups in turn. The seeds are clamped in slots 3 (temporal), 4 (coarse),
    // 5 (upper) and 0 (left), and the zero group is a clamp reset in slot 2. The sums pass two registers and
    // reach the fetch in slots 0, 1, 2, 3 and 5.
    logic signed [7:0]  seed_u;
    logic signed [6:0]  seed_v;
    logic signed [5:0]  s_u;
    logic signed [4:0]  s_v;
    logic [10:0]        seed_col [2];
    logic [9:0]         seed_row [2];

    always_comb begin
        case (slot)
            3'd3: begin
                seed_u = use_temporal ? 8'(signed'(tmp_read_data[5:0])) : '0;
                seed_v = use_temporal ? 7'(signed'(tmp_read_data[10:6])) : '0;
            end
            3'd4: begin
                seed_u = lvl != 2'd2 ? 8'(signed'(crs_read_data[5:0])) <<< 1 : '0;
                seed_v = lvl != 2'd2 ? 7'(signed'(crs_read_data[10:6])) <<< 1 : '0;
            end
            3'd5: begin
                seed_u = !p_top ? 8'(signed'(upper_read_data[5:0])) : '0;
                seed_v = !p_top ? 7'(signed'(upper_read_data[10:6])) : '0;
            end
            default: begin
                seed_u = TILE > 0 ? 8'(signed'(q_left[5:0])) : '0;
                seed_v = TILE > 0 ? 7'(signed'(q_left[10:6])) : '0;
            end
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (slot == 3'd2) begin
            s_u <= '0;
            s_v <= '0;
        end else begin
            s_u <= seed_u < 8'(p_bounds.umin) ? p_bounds.umin
                 : seed_u > 8'(p_bounds.umax) ? p_bounds.umax : 6'(seed_u);
            s_v <= seed_v < 7'(p_bounds.vmin) ? p_bounds.vmin
                 : seed_v > 7'(p_bounds.vmax) ? p_bounds.vmax : 5'(seed_v);
        end
        seed_col[0] <= p_xa + 11'(s_u);
        seed_row[0] <= p_row + 10'(s_v);
        seed_col[1] <= seed_col[0];
        seed_row[1] <= seed_row[0];
    end

    // CONTEXT COMMIT
    logic               plan_pixel;
    logic               plan_fit;
    logic               plan_first;       // first pixel, left seed from the plan
    logic signed [10:0] plan_x;
    logic [10:0]        plan_xa;
    logic [9:0]         plan_row;
    bounds_t            plan_bounds;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            c_active      <= '0;
            rows_finished <= '0;
            plan_pixel    <= 1'b0;
            plan_fit      <= 1'b0;
            for (int r = 0; r < R; r++) begin
                c_row[r]      <= '0;
                c_step[r]     <= '0;
                c_next_row[r] <= 11'(r);
            end
        end else if (slot == 3'd5) begin
            c_active[next_ctx] <= p_active;
            c_step[next_ctx]   <= p_step;
            c_row[next_ctx]    <= p_row;
            if (p_launch)
                c_next_row[next_ctx] <= c_next_row[next_ctx] + 11'(R);
            if (p_finish)
                rows_finished <= rows_finished + 10'd1;
            plan_pixel  <= p_active && p_pixel;
            plan_fit    <= p_active && p_fit;
        end
    end

    always_ff @(posedge core_clk) begin
        if (slot == 3'd5) begin
            plan_x          <= p_x;
            plan_xa         <= p_xa;
            plan_row        <= p_row;
            plan_first      <= p_x == 11'sd0;
            plan_bounds     <= p_bounds;
        end
    end

    logic [9:0] release_row;

    always_ff @(posedge core_clk)
        release_row <= core_rst || start || rows_finished <= 10'(range_y) + 10'd2 ? 10'd0
                     : rows_finished - 10'(range_y) - 10'd2;

    // CONTEXT STATE BARREL
    context_t barrel [R];
    context_t active;
    logic [7:0]          next_column [7];
    logic [2:0][23:0]    census_new;
    logic [12:0]         texture_new;
    logic [10:0]         h_new;
    logic [9:0]          v_new;

    assign active = barrel[0];

    always_ff @(posedge core_clk) begin
        if (slot == 3'd5) begin
            context_t updated;
            updated = active;
            for (int i = 0; i < 7; i++) begin
                for (int j = 0; j < 4; j++)
                    updated.luma[5*i+j] = active.luma[5*i+j+1];
                updated.luma[5*i+4] = next_column[i];
            end
            updated.desc   = {census_new, active.desc[3:1]};
            // Columns outside the image take the edge column, so the block needs no edge select. Column -1 is
            // replaced when column 0 arrives, and column width by column width - 1.
            if (TILE == 0 && plan_x == -11'sd2)
                updated.desc[2] = census_new;
            if (TILE == 3 && plan_x == 11'(stripe) - 11'd2)
                updated.desc[3] = active.desc[3];
            updated.hist_h = {h_new, active.hist_h[2:1]};
            updated.hist_v = {v_new, active.hist_v[3:1]};
            updated.tex    = {texture_new, active.tex[2:1]};
            updated.bounds_previous = plan_bounds;
            for (int r = 0; r < R - 1; r++)
                barrel[r] <= barrel[r+1];
            barrel[R-1] <= updated;
        end
    end

    // LUMA COLUMN READS
    // The RAM takes two cycles, so the first two row pairs of a column are read in slots 4 and 5 of the period
    // before. The ring slots of a pair are looked up in the slot ahead of its read, from the preparation
    // registers, which hold until slot 2.
    logic        read_issue;
    logic [1:0]  read_pair;
    logic [1:0]  lookup_pair;             // pair read in the next slot
    logic        pair_odd [2];            // first and second row of the pair
    logic [LUMA_AW-1:0] pair_base [2];
    logic        read_issue_q [2];
    logic [1:0]  read_pair_q [2];
    logic [1:0]  read_byte_q [2];
    logic        read_even_a_q [2], read_even_b_q [2];

    always_ff @(posedge core_clk) begin
        logic [2:0] a, b;
        lookup_pair <= slot == 3'd2 ? 2'd0 : slot == 3'd3 ? 2'd1 : slot == 3'd4 ? 2'd2 : 2'd3;
        a = {lookup_pair, 1'b0};
        b = lookup_pair == 2'd3 ? a : a + 3'd1;
        pair_odd[0]  <= p_read_rows[a][0];
        pair_odd[1]  <= p_read_rows[b][0];
        pair_base[0] <= luma_base(luma_map[p_read_rows[a]]);
        pair_base[1] <= luma_base(luma_map[p_read_rows[b]]);
    end

    always_comb begin
        read_issue = slot != 3'd2 && slot != 3'd3;
        read_pair  = slot == 3'd4 ? 2'd0 : slot == 3'd5 ? 2'd1 : slot == 3'd0 ? 2'd2 : 2'd3;
        luma_read_address[0] = (pair_odd[0] ? pair_base[1] : pair_base[0]) + LUMA_AW'(p_read_word);
        luma_read_address[1] = (pair_odd[0] ? pair_base[0] : pair_base[1]) + LUMA_AW'(p_read_word);
    end

    always_ff @(posedge core_clk) begin
        read_issue_q[0]  <= read_issue;
        read_pair_q[0]   <= read_pair;
        read_byte_q[0]   <= p_read_byte;
        read_even_a_q[0] <= !pair_odd[0];
        read_even_b_q[0] <= !pair_odd[1];
        read_issue_q[1]  <= read_issue_q[0];
        read_pair_q[1]   <= read_pair_q[0];
        read_byte_q[1]   <= read_byte_q[0];
        read_even_a_q[1] <= read_even_a_q[0];
        read_even_b_q[1] <= read_even_b_q[0];
        if (read_issue_q[1]) begin
            logic [7:0] byte_even, byte_odd;
            byte_even = luma_read_data[0][8*read_byte_q[1] +: 8];
            byte_odd  = luma_read_data[1][8*read_byte_q[1] +: 8];
            next_column[2*read_pair_q[1]] <= read_even_a_q[1] ? byte_even : byte_odd;
            if (read_pair_q[1] != 2'd3)
                next_column[2*read_pair_q[1]+1] <= read_even_b_q[1] ? byte_even : byte_odd;
        end
    end

    // CURRENT CENSUS
    // The three descriptors of the new column take one slot each. A five-row window is loaded in slot 0 and
    // moves down one row in slots 1 and 2, so one set of 24 compares serves the three window rows.
    logic [4:0][4:0][7:0] census_window;  // [row][column]
    logic [23:0]          census_raw;

    always_ff @(posedge core_clk) begin
        if (slot == 3'd0) begin
            for (int i = 0; i < 5; i++)
                for (int j = 0; j < 5; j++)
                    census_window[i][j] <= active.luma[5*i+j];
        end else if (slot == 3'd1 || slot == 3'd2) begin
            for (int i = 0; i < 4; i++)
                census_window[i] <= census_window[i+1];
            for (int j = 0; j < 5; j++)
                census_window[4][j] <= slot == 3'd1 ? active.luma[25+j] : active.luma[30+j];
        end
    end

    logic [23:0][7:0]     census_neighbor;

    always_comb begin
        int bit_index;
        bit_index = 0;
        census_neighbor = '0;
        for (int dy = -2; dy <= 2; dy++)
            for (int dx = -2; dx <= 2; dx++)
                if (dy != 0 || dx != 0) begin
                    census_neighbor[bit_index] = census_window[2+dy][2+dx];
                    bit_index++;
                end
    end

    logic [23:0]          census_plain;   // plain form, unused in synthesis

    always_comb
        for (int k = 0; k < 24; k++)
            census_plain[k] = census_neighbor[k] < census_window[2][2];

`ifdef SYNTHESIS
`define SEARCH_TILE_CARRY_CENSUS
`endif

`ifdef SEARCH_TILE_CARRY_CENSUS
    // The compares are built from CCU2C cells by hand, eight to a chain, because each generic compare is a
    // chain of its own with feed cells at both ends. A compare is the carry of center + ~neighbor, which is
    // set when the neighbor is less. A SPLIT half has a LUT value of 0, so it passes the carry of the
    // compare below to S and starts the next one with no carry. A BIT half propagates on equal bits and
    // generates from center 1, neighbor 0.
    localparam logic [15:0] SPLIT = 16'h0000;
    localparam logic [15:0] BIT   = 16'h0902;   // C tied low, D tied high

    for (genvar k = 0; k < 3; k++) begin : g_census_chain
        logic [73:0] in_a, in_b, sum;
        logic [37:0] carry;

        for (genvar h = 0; h < 74; h++) begin : g_half
            if (h % 9 == 0 || h == 73) begin : g_split
                assign {in_a[h], in_b[h]} = 2'b00;
            end else begin : g_bit
                assign {in_a[h], in_b[h]} = {census_window[2][2][h%9-1], census_neighbor[8*k+h/9][h%9-1]};
            end
        end

        assign carry[0] = 1'b0;
        for (genvar c = 0; c < 37; c++) begin : g_cell
            CCU2C #(
                .INIT0((2 * c) % 9 == 0 ? SPLIT : BIT), .INIT1((2 * c + 1) % 9 == 0 || c == 36 ? SPLIT : BIT),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) u_cell (
                .CIN(carry[c]),
                .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(1'b0), .D0(1'b1),
                .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(1'b0), .D1(1'b1),
                .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT(carry[c+1])
            );
        end

        for (genvar n = 0; n < 8; n++) begin : g_result
            assign census_raw[8*k+n] = sum[9*n+9];
        end
    end

`ifndef SYNTHESIS
    // A simulation of the carry form with the ECP5 cell models checks every compare against the plain one.
    always_ff @(posedge core_clk)
        for (int k = 0; k < 24; k++)
            if (census_raw[k] != census_plain[k])
                $error("search_tile: carry-cell census compare %0d gives %0d for neighbor %0d and center %0d",
                       k, census_raw[k], census_neighbor[k], census_window[2][2]);
`endif
`else
    assign census_raw = census_plain;
`endif

    // rows above and below the image take the center row
    always_ff @(posedge core_clk) begin
        if ((slot == 3'd1 && plan_row != 10'd0) || (slot == 3'd2 && plan_row == 10'd0))
            census_new[0] <= census_raw;
        if (slot == 3'd2)
            census_new[1] <= census_raw;
        if ((slot == 3'd3 && plan_row != height_m1) || (slot == 3'd2 && plan_row == height_m1))
            census_new[2] <= census_raw;
    end

    // TEXTURE
    // The differences of the new luma column are taken from the census window as it moves down, two horizontal
    // and two vertical per slot, and summed onto the history. A difference that is not wanted in a slot is
    // cleared in its register.
    logic [7:0]  diff_h [2];              // window rows 1 and 4
    logic [7:0]  diff_v [2];              // window rows 1 to 2 and 3 to 4
    logic [12:0] gradient_x, gradient_y;
    logic [12:0] history_x, history_y;

    always_ff @(posedge core_clk) begin
        diff_h[0] <= absdiff(census_window[1][4], census_window[1][3]);
        diff_v[0] <= absdiff(census_window[2][4], census_window[1][4]);
        if (slot == 3'd3)
            diff_h[1] <= '0;
        else
            diff_h[1] <= absdiff(census_window[4][4], census_window[4][3]);
        if (slot == 3'd2)
            diff_v[1] <= absdiff(census_window[4][4], census_window[3][4]);
        else
            diff_v[1] <= '0;
        if (slot == 3'd1) begin
            history_x <= 13'(active.hist_h[0]) + 13'(active.hist_h[1]) + 13'(active.hist_h[2]);
            history_y <= (13'(active.hist_v[0]) + 13'(active.hist_v[1])) + (13'(active.hist_v[2]) + 13'(active.hist_v[3]));
        end
        if (slot == 3'd2 || slot == 3'd3 || slot == 3'd4) begin
            gradient_x <= (slot == 3'd2 ? history_x : gradient_x) + 13'(diff_h[0]) + 13'(diff_h[1]);
            gradient_y <= (slot == 3'd2 ? history_y : gradient_y) + 13'(diff_v[0]) + 13'(diff_v[1]);
        end
    end

    // taken by the context update in slot 5
    always_comb begin
        h_new       = 11'(gradient_x - history_x);
        v_new       = 10'(gradient_y - history_y);
        texture_new = gradient_x < gradient_y ? gradient_x : gradient_y;
    end

    // FETCH
    logic        fetch_valid;
    logic [9:0]  fetch_row;
    logic [10:0] fetch_col;
    tag_t        tag0;
    bounds_t     tag0_bounds;
    node_t       best;
    node_t       best_next;
    logic [10:0] winner_col;
    logic [9:0]  winner_row;

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            fetch_valid <= 1'b0;
            tag0        <= '0;
        end else begin
            tag_t next_tag;
            next_tag = '0;
            next_tag.slot = slot == 3'd5 ? 3'd0 : slot + 3'd1;
            case (slot)
                3'd5: begin
                    next_tag.valid = p_active && p_pixel;
                    next_tag.x     = p_x[8:0];
                    next_tag.xa    = p_xa;
                    next_tag.y     = p_row;
                    tag0_bounds   <= p_bounds;
                    fetch_col     <= seed_col[1];
                    fetch_row     <= seed_row[1];
                end
                3'd3: begin
                    next_tag.valid = plan_pixel;
                    next_tag.x     = plan_x[8:0];
                    next_tag.xa    = plan_xa;
                    next_tag.y     = plan_row;
                    tag0_bounds   <= plan_bounds;
                    fetch_col     <= plan_first ? seed_col[1] : best.colnext;
                    fetch_row     <= plan_first ? seed_row[1] : best.row;
                end
                3'd4: begin
                    next_tag.valid   = plan_fit;
                    next_tag.x       = 9'(plan_x - 11'sd1);
                    next_tag.xa      = plan_xa - 11'd1;
                    next_tag.y       = plan_row;
                    next_tag.texture = active.tex[0];
                    tag0_bounds     <= active.bounds_previous;
                    fetch_col       <= winner_col;
                    fetch_row       <= winner_row;
                end
                default: begin
                    next_tag.valid = plan_pixel;
                    next_tag.x     = plan_x[8:0];
                    next_tag.xa    = plan_xa;
                    next_tag.y     = plan_row;
                    tag0_bounds   <= plan_bounds;
                    fetch_col     <= seed_col[1];
                    fetch_row     <= seed_row[1];
                end
            endcase
            fetch_valid <= next_tag.valid;
            tag0        <= next_tag;
        end
    end

    // CURRENT BLOCK FOR THE LANES
    logic [8:0][23:0] block_pipe [1:BAND_LATENCY];

    always_ff @(posedge core_clk) begin
        logic [2:0][23:0] left, middle, right;
        logic [8:0][23:0] block;
        if (tag0.slot == 3'd5) begin
            left   = active.desc[0];
            middle = active.desc[1];
            right  = active.desc[2];
        end else begin
            left   = active.desc[1];
            middle = active.desc[2];
            right  = active.desc[3];
        end
        for (int j = 0; j < 3; j++) begin
            block[3*j]   = left[j];
            block[3*j+1] = middle[j];
            block[3*j+2] = right[j];
        end
        block_pipe[1] <= block;
        for (int k = 2; k <= BAND_LATENCY; k++)
            block_pipe[k] <= block_pipe[k-1];
    end

    // TAG PIPELINE
    tag_t tag_pipe [1:TAG_DEPTH];

    always_ff @(posedge core_clk) begin
        tag_t t;
        t = tag0;
        t.col = fetch_col;
        t.row = fetch_row;
        t.cu  = 6'(fetch_col - tag0.xa);
        t.cv  = 5'(fetch_row - tag0.y);
        t.at_umin = t.cu == tag0_bounds.umin;
        t.at_umax = t.cu == tag0_bounds.umax;
        t.at_vmin = t.cv == tag0_bounds.vmin;
        t.at_vmax = t.cv == tag0_bounds.vmax;
        tag_pipe[1] <= core_rst ? '0 : t;
        for (int k = 2; k <= TAG_DEPTH; k++)
            tag_pipe[k] <= core_rst ? '0 : tag_pipe[k-1];
    end


    // BAND SLICE
    logic         window_valid;
    logic [599:0] window;

    band_slice #(.TILE(TILE), .HEIGHT0(HEIGHT0)) u_band (
        .core_clk,
        .core_rst,
        .level,
        .start,
        .ref_valid,
        .ref_ready,
        .ref_row,
        .ref_word,
        .ref_data,
        .fetch_valid,
        .fetch_row,
        .fetch_col,
        .window_valid,
        .window,
        .release_row,
        .ring_top_row
    );

    // COST LANES
    logic [7:0] raw_cost [9];

    for (genvar m = 0; m < 9; m++) begin : gen_lane
        localparam int DU = m % 3 - 1;
        localparam int DV = m / 3 - 1;
        logic [215:0] reference, current;
        always_comb
            for (int jj = -1; jj <= 1; jj++)
                for (int ii = -1; ii <= 1; ii++) begin
                    reference[24*(3*(jj+1)+ii+1) +: 24] = window[24*(5*(2+DV+jj) + 2+DU+ii) +: 24];
                    current[24*(3*(jj+1)+ii+1) +: 24]   = block_pipe[BAND_LATENCY][3*(jj+1)+ii+1];
                end
        cost_lane u_lane (
            .clk      (core_clk),
            .reference(reference),
            .current  (current),
            .cost     (raw_cost[m])
        );
    end

    // The padding stages balance the predictor loop to exactly 6R cycles.
    logic [7:0] raw_delayed [9];

    if (PAD > 0) begin : gen_pad
        logic [7:0] pad_pipe [1:PAD][9];
        always_ff @(posedge core_clk) begin
            pad_pipe[1] <= raw_cost;
            for (int k = 2; k <= PAD; k++)
                pad_pipe[k] <= pad_pipe[k-1];
        end
        assign raw_delayed = pad_pipe[PAD];
    end else begin : gen_no_pad
        assign raw_delayed = raw_cost;
    end

    // CANDIDATES
    logic       keep_u     [9];           // offset kept in u, otherwise clamped to the seed column
    logic       keep_v     [9];

    // Stage tags keep the whole record, and synthesis drops the fields a stage does not read.
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t cand_tag;
    /* verilator lint_on UNUSEDSIGNAL */

    assign cand_tag = tag_pipe[TAG_DEPTH-1];

    always_ff @(posedge core_clk) begin
        for (int m = 0; m < 9; m++) begin
            keep_u[m] <= offset_index(2'(m % 3), cand_tag.at_umin, cand_tag.at_umax) != 2'd1;
            keep_v[m] <= offset_index(2'(m / 3), cand_tag.at_vmin, cand_tag.at_vmax) != 2'd1;
        end
    end

    // GROUP MINIMUM AND RUNNING WINNER
    tag_t       tag_m1;
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t       tag_m2;
    tag_t       tag_m3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] clamped [9];
    entry_t     level1 [5];
    entry_t     level2 [2];               // du and dv hold the field index, clamped to the center

    always_ff @(posedge core_clk) begin
        entry_t leaf [9];
        for (int m = 0; m < 9; m++) begin
            logic [7:0] c;
            // a clamped offset takes the cost of the seed column or row, at most four sources per candidate
            case ({keep_v[m], keep_u[m]})
                2'b11:   c = raw_delayed[m];
                2'b10:   c = raw_delayed[m / 3 * 3 + 1];
                2'b01:   c = raw_delayed[3 + m % 3];
                default: c = raw_delayed[4];
            endcase
            clamped[m] <= c;
            leaf[m] = {c, 2'(m / 3), 2'(m % 3)};
        end
        for (int n = 0; n < 4; n++)
            level1[n] <= pick(leaf[2*n], leaf[2*n+1]);
        level1[4] <= leaf[8];
        tag_m1 <= core_rst ? '0 : tag_pipe[TAG_DEPTH];
    end

    always_ff @(posedge core_clk) begin
        entry_t first [2];
        first[0] = pick4(level1[0], level1[1], level1[2], level1[3]);
        first[1] = level1[4];
        for (int n = 0; n < 2; n++)
            level2[n] <= {first[n].cost, offset_index(first[n].dv, tag_m1.at_vmin, tag_m1.at_vmax),
                          offset_index(first[n].du, tag_m1.at_umin, tag_m1.at_umax)};
        tag_m2 <= core_rst ? '0 : tag_m1;
        tag_m3 <= core_rst ? '0 : tag_m2;
    end

    // GROUP FIELDS
    // The candidates of a group lie within one column and one row of the window center, so the tree carries
    // the candidate offsets and the winner takes its fields from three values each.
    logic signed [5:0] group_u       [3];
    logic signed [4:0] group_v       [3];
    logic [10:0]       group_colw    [3];
    logic [10:0]       group_colnext [3];
    logic [9:0]        group_row     [3];

    // The column left of a center inside the image is never the last one, so its next column is the center.
    always_ff @(posedge core_clk) begin
        group_u[0]       <= tag_m1.cu - 6'sd1;
        group_u[1]       <= tag_m1.cu;
        group_u[2]       <= tag_m1.cu + 6'sd1;
        group_v[0]       <= tag_m1.cv - 5'sd1;
        group_v[1]       <= tag_m1.cv;
        group_v[2]       <= tag_m1.cv + 5'sd1;
        group_colw[0]    <= tag_m1.col - 11'd1;
        group_colw[1]    <= tag_m1.col;
        group_colw[2]    <= tag_m1.col + 11'd1;
        group_colnext[0] <= tag_m1.col;
        group_colnext[1] <= tag_m1.col == width_m1 ? tag_m1.col : tag_m1.col + 11'd1;
        group_colnext[2] <= tag_m1.col == width_m2 ? tag_m1.col + 11'd1 : tag_m1.col + 11'd2;
        group_row[0]     <= tag_m1.row - 10'd1;
        group_row[1]     <= tag_m1.row;
        group_row[2]     <= tag_m1.row + 10'd1;
    end

    // The three compares run in parallel, so the loop sees one carry chain here.
    always_comb begin
        logic       second, first_better, second_better;
        logic [1:0] iu, iv;
        node_t      group_best;
        second        = level2[1].cost < level2[0].cost;
        first_better  = level2[0].cost < best.cost;
        second_better = level2[1].cost < best.cost;
        iu = second ? level2[1].du : level2[0].du;
        iv = second ? level2[1].dv : level2[0].dv;
        group_best.cost = second ? level2[1].cost : level2[0].cost;
        case (iu)
            2'd0:    {group_best.u, group_best.colw, group_best.colnext} = {group_u[0], group_colw[0], group_colnext[0]};
            2'd2:    {group_best.u, group_best.colw, group_best.colnext} = {group_u[2], group_colw[2], group_colnext[2]};
            default: {group_best.u, group_best.colw, group_best.colnext} = {group_u[1], group_colw[1], group_colnext[1]};
        endcase
        case (iv)
            2'd0:    {group_best.v, group_best.row} = {group_v[0], group_row[0]};
            2'd2:    {group_best.v, group_best.row} = {group_v[2], group_row[2]};
            default: {group_best.v, group_best.row} = {group_v[1], group_row[1]};
        endcase
        if (tag_m2.slot == 3'd0 || (second ? second_better : first_better))
            best_next = group_best;
        else
            best_next = best;
    end

    // The winner of a pixel is complete in best one cycle after its last group, and the next left fetch
    // of the row takes it from there. Slot 5 carries the fit window and leaves best unchanged, so best
    // still holds the winner while tag_m3 is at slot 4.
    always_ff @(posedge core_clk) begin
        if (tag_m2.valid && tag_m2.slot != 3'd5)
            best <= best_next;
        if (tag_m3.valid && tag_m3.slot == 3'd4) begin
            winner_col <= best.colw;
            winner_row <= best.row;
        end
    end

    // WINNER FAN-OUT
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            upper_write    <= 1'b0;
            left_out_valid <= 1'b0;
        end else begin
            upper_write     <= tag_m3.valid && tag_m3.slot == 3'd4;
            upper_write_col <= tag_m3.x;
            upper_write_vec <= {best.v, best.u};
            left_out_valid  <= tag_m3.valid && tag_m3.slot == 3'd4 && tag_m3.x == stripe - 9'd1;
            left_out_row    <= tag_m3.y;
            left_out_vec    <= {best.v, best.u};
        end
    end

    // TRACE
    always_comb begin
        trace_valid  = tag_m1.valid;
        trace_row    = tag_m1.y;
        trace_col    = tag_m1.x;
        trace_slot   = tag_m1.slot;
        trace_center = {tag_m1.cv, tag_m1.cu};
        for (int m = 0; m < 9; m++)
            trace_costs[8*m +: 8] = clamped[m];
    end

    // SUBPIXEL FIT
    logic               fit1_valid;
    tag_t               fit1_tag;
    logic [7:0]         fit1_c0;
    logic               fit1_x_applies, fit1_y_applies;
    logic signed [9:0]  fit1_num_x, fit1_num_y;
    logic signed [10:0] fit1_den_x, fit1_den_y;

    always_ff @(posedge core_clk) begin
        fit1_valid     <= !core_rst && tag_m1.valid && tag_m1.slot == 3'd5;
        fit1_tag       <= tag_m1;
        fit1_c0        <= clamped[4];
        fit1_x_applies <= !tag_m1.at_umin && !tag_m1.at_umax;
        fit1_y_applies <= !tag_m1.at_vmin && !tag_m1.at_vmax;
        fit1_num_x     <= 10'(clamped[3]) - 10'(clamped[5]);
        fit1_num_y     <= 10'(clamped[1]) - 10'(clamped[7]);
        fit1_den_x     <= 11'(clamped[3]) + 11'(clamped[5]) - 11'({clamped[4], 1'b0});
        fit1_den_y     <= 11'(clamped[1]) + 11'(clamped[7]) - 11'({clamped[4], 1'b0});
    end

    // a = 4 |num| against den and 3 den
    logic               fit2_valid;
    tag_t               fit2_tag;
    logic [7:0]         fit2_c0;
    logic               fit2_x_applies, fit2_y_applies;
    logic               fit2_negative_x, fit2_negative_y;
    logic               fit2_failed_x, fit2_failed_y;
    logic [11:0]        fit2_a_x, fit2_a_y;
    logic [11:0]        fit2_den_x, fit2_den_y;
    logic [12:0]        fit2_den3_x, fit2_den3_y;
    logic signed [10:0] fit2_curvature;   // smaller den, one-sided at a bound
    logic [9:0]         fit2_c0_triple;

    always_ff @(posedge core_clk) begin
        fit2_valid      <= !core_rst && fit1_valid;
        fit2_tag        <= fit1_tag;
        fit2_c0         <= fit1_c0;
        fit2_x_applies  <= fit1_x_applies;
        fit2_y_applies  <= fit1_y_applies;
        fit2_negative_x <= fit1_num_x < 0;
        fit2_negative_y <= fit1_num_y < 0;
        fit2_failed_x   <= fit1_x_applies && fit1_den_x <= 0;
        fit2_failed_y   <= fit1_y_applies && fit1_den_y <= 0;
        fit2_a_x        <= {2'b00, fit1_num_x < 0 ? 10'(-fit1_num_x) : fit1_num_x} << 2;
        fit2_a_y        <= {2'b00, fit1_num_y < 0 ? 10'(-fit1_num_y) : fit1_num_y} << 2;
        fit2_den_x      <= 12'(fit1_den_x);
        fit2_den_y      <= 12'(fit1_den_y);
        fit2_den3_x     <= 13'(fit1_den_x) + 13'({fit1_den_x, 1'b0});
        fit2_den3_y     <= 13'(fit1_den_y) + 13'({fit1_den_y, 1'b0});
        fit2_curvature  <= fit1_den_x < fit1_den_y ? fit1_den_x : fit1_den_y;
        fit2_c0_triple  <= 10'(fit1_c0) + 10'({fit1_c0, 1'b0});
    end

    function automatic logic signed [2:0] quarter(input logic applies, input logic failed, input logic negative,
                                                  input logic [11:0] a, input logic [11:0] den,
                                                  input logic [12:0] den3);
        logic [1:0] magnitude;
        magnitude = {1'b0, a >= den} + {1'b0, 13'(a) >= den3};
        if (!applies || failed)
            return 3'sd0;
        return negative ? -3'(magnitude) : 3'(magnitude);
    endfunction

    // Bit k is set when 4 curvature > step k x c0, for the steps 1, 2, 4, 8 and 12. A curvature of 0 or less
    // sets none, because c0 is never negative.
    function automatic logic [4:0] confidence_steps(input logic signed [10:0] curvature, input logic [7:0] c0,
                                                    input logic [9:0] c0_triple);
        logic [11:0] quadruple;
        quadruple = {curvature[9:0], 2'b00};
        if (curvature <= 0)
            return 5'b00000;
        return {quadruple > {c0_triple, 2'b00}, quadruple > {1'b0, c0, 3'b000}, quadruple > {2'b00, c0, 2'b00},
                quadruple > {3'b000, c0, 1'b0}, quadruple > {4'b0000, c0}};
    endfunction

    logic               fit3_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t               fit3_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [2:0]  fit3_qx, fit3_qy;
    logic [4:0]         fit3_steps;
    logic               fit3_textured;

    always_ff @(posedge core_clk) begin
        fit3_valid    <= !core_rst && fit2_valid;
        fit3_tag      <= fit2_tag;
        fit3_qx       <= quarter(fit2_x_applies, fit2_failed_x, fit2_negative_x, fit2_a_x, fit2_den_x, fit2_den3_x);
        fit3_qy       <= quarter(fit2_y_applies, fit2_failed_y, fit2_negative_y, fit2_a_y, fit2_den_y, fit2_den3_y);
        fit3_steps    <= confidence_steps(fit2_curvature, fit2_c0, fit2_c0_triple);
        fit3_textured <= fit2_tag.texture >= threshold;
    end

    // RESULT
    logic        result_valid;
    logic [9:0]  result_row;
    logic [8:0]  result_col;
    logic [17:0] result_entry;
    logic [11:0] result_stored;

    always_ff @(posedge core_clk) begin
        logic [2:0]        confidence;
        logic signed [7:0] vx;
        logic signed [6:0] vy;
        // the steps are nested, so the highest one set gives the code
        if (!fit3_textured)
            confidence = 3'd1;
        else if (fit3_steps[4])
            confidence = 3'd7;
        else if (fit3_steps[3])
            confidence = 3'd6;
        else if (fit3_steps[2])
            confidence = 3'd5;
        else if (fit3_steps[1])
            confidence = 3'd4;
        else if (fit3_steps[0])
            confidence = 3'd3;
        else
            confidence = 3'd2;
        vx = {fit3_tag.cu, 2'b00} + 8'(fit3_qx);
        vy = {fit3_tag.cv, 2'b00} + 7'(fit3_qy);
        result_valid  <= !core_rst && fit3_valid;
        result_row    <= fit3_tag.y;
        result_col    <= fit3_tag.x;
        result_entry  <= {confidence, vy, vx};
        result_stored <= {fit3_textured, fit3_tag.cv, fit3_tag.cu};
    end

    // The tree ends a pixel one cycle before the left fetch that takes its winner from best, so this
    // stage keeps each result on the cycle of the row schedule.
    always_ff @(posedge core_clk) begin
        res_valid  <= !core_rst && result_valid;
        res_row    <= result_row;
        res_col    <= result_col;
        res_entry  <= result_entry;
        res_stored <= result_stored;
    end

`ifndef SYNTHESIS
    // The schedule assumes the band slice latency and a loop of exactly 6R cycles.
    always_ff @(posedge core_clk) begin
        if (!core_rst && window_valid != tag_pipe[BAND_LATENCY].valid)
            $error("search_tile: window_valid does not match the fetch tag");
        if (!core_rst && slot == 3'd3 && plan_pixel && plan_x != 11'sd0
            && !(tag_m3.valid && tag_m3.slot == 3'd4 && tag_m3.y == plan_row && 11'(tag_m3.x) == 11'(plan_x - 11'sd1)))
            $error("search_tile: left winner of row %0d column %0d is not ready", plan_row, plan_x - 11'sd1);
    end

    // NEXT FETCH COLUMN
    // The group fields take the next column of the left offset as the window center, which holds only while
    // every center lies inside the image. Each candidate is checked against the clamped column plus one.
    always_ff @(posedge core_clk) begin
        if (!core_rst && tag_m2.valid) begin
            if (tag_m2.col > width_m1 || (tag_m2.col == 11'd0 && !tag_m2.at_umin))
                $error("search_tile: window center column %0d of row %0d column %0d slot %0d leaves the image",
                       tag_m2.col, tag_m2.y, tag_m2.x, tag_m2.slot);
            for (int k = 0; k < 3; k++)
                if (!(k == 0 && tag_m2.at_umin) && !(k == 2 && tag_m2.at_umax)
                    && group_colnext[k] != (group_colw[k] == width_m1 ? group_colw[k] : group_colw[k] + 11'd1))
                    $error("search_tile: next column %0d of candidate column %0d (row %0d column %0d slot %0d) is not the clamped column plus one",
                           group_colnext[k], group_colw[k], tag_m2.y, tag_m2.x, tag_m2.slot);
        end
    end

    // STALE CONTEXT DATA
    // A row context that is not running reads luma rows below the image without the clamp. Each stored column
    // carries a stale flag, set for such a read and after a reset or start, and no stale column may reach a
    // fetch block or a texture. The flags follow the barrel and the context update exactly.
    typedef struct packed {
        logic [4:0] luma;
        logic [3:0] desc;
        logic [2:0] hist_h;
        logic [3:0] hist_v;
        logic [2:0] tex;
    } stale_t;

    stale_t stale_barrel [R];
    logic   stale_read;                   // column read for the planned period

    always_ff @(posedge core_clk) begin
        if (slot == 3'd5) begin
            logic unclamped;
            unclamped = 1'b0;
            for (int i = 0; i < 7; i++) begin
                int row;
                row = int'(p_row) + i - 3;
                row = row < 0 ? 0 : row > int'(height_m1) ? int'(height_m1) : row;
                if (p_read_rows[i] != 4'(row))
                    unclamped = 1'b1;
            end
            stale_read <= !p_active || unclamped;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            for (int r = 0; r < R; r++)
                stale_barrel[r] <= '1;
        end else if (slot == 3'd5) begin
            stale_t previous, updated;
            previous = stale_barrel[0];
            updated.luma = {stale_read, previous.luma[4:1]};
            updated.desc = {|previous.luma, previous.desc[3:1]};
            if (TILE == 0 && plan_x == -11'sd2)
                updated.desc[2] = |previous.luma;
            if (TILE == 3 && plan_x == 11'(stripe) - 11'd2)
                updated.desc[3] = previous.desc[3];
            updated.hist_h = {|previous.luma[4:3], previous.hist_h[2:1]};
            updated.hist_v = {previous.luma[4], previous.hist_v[3:1]};
            updated.tex    = {|previous.luma[4:3] || |previous.hist_h || |previous.hist_v, previous.tex[2:1]};
            for (int r = 0; r < R - 1; r++)
                stale_barrel[r] <= stale_barrel[r+1];
            stale_barrel[R-1] <= updated;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst && tag0.valid && (tag0.slot == 3'd5 ? |stale_barrel[0].desc[2:0] : |stale_barrel[0].desc[3:1]))
            $error("search_tile: block of row %0d column %0d slot %0d holds a stale descriptor column",
                   tag0.y, tag0.x, tag0.slot);
        if (!core_rst && slot == 3'd4 && plan_fit && stale_barrel[0].tex[0])
            $error("search_tile: texture of row %0d column %0d is stale", plan_row, plan_x - 11'sd1);
    end
`endif

endmodule
