// Behavioral stand-in for the band slice: whole-level census store, fixed window latency.
module band_slice #(
    parameter int TILE    = 0,
    parameter int HEIGHT0 = 800,
    parameter int LATENCY = 5
) (
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic [1:0]   level,
    input  logic         start,
    input  logic         ref_valid,
    output logic         ref_ready,
    input  logic [9:0]   ref_row,
    input  logic [8:0]   ref_word,
    input  logic [71:0]  ref_data,
    input  logic         fetch_valid,
    input  logic [9:0]   fetch_row,
    input  logic [10:0]  fetch_col,
    output logic         window_valid,
    output logic [599:0] window,
    input  logic [9:0]   release_row,
    output logic [10:0]  ring_top_row
);

    localparam int MAX_WIDTH = 1280;

    logic [23:0] descriptor [800*MAX_WIDTH];
    int width, height, last_word;

    assign width     = 1280 >> level;
    assign height    = HEIGHT0 >> level;
    assign last_word = (width + 2) / 3 - 1;
    assign ref_ready = 1'b1;

    // STORE
    always_ff @(posedge core_clk) begin
        if (core_rst || start) begin
            ring_top_row <= '0;
        end else if (ref_valid) begin
            for (int j = 0; j < 3; j++)
                if (3 * int'(ref_word) + j < width)
                    descriptor[int'(ref_row) * MAX_WIDTH + 3 * int'(ref_word) + j] <= ref_data[24*j +: 24];
            if (int'(ref_word) == last_word)
                ring_top_row <= 11'(ref_row) + 11'd1;
        end
    end

    // WINDOW
    logic [599:0] stage_window [LATENCY];
    logic         stage_valid  [LATENCY];
    logic [599:0] fetched;

    always_comb begin
        fetched = '0;
        for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++) begin
                int r, c;
                r = int'(fetch_row) + i - 2;
                c = int'(fetch_col) + j - 2;
                r = r < 0 ? 0 : r > height - 1 ? height - 1 : r;
                c = c < 0 ? 0 : c > width - 1 ? width - 1 : c;
                fetched[24*(5*i+j) +: 24] = descriptor[r * MAX_WIDTH + c];
            end
    end

    always_ff @(posedge core_clk) begin
        stage_valid[0]  <= fetch_valid && !core_rst;
        stage_window[0] <= fetched;
        for (int k = 1; k < LATENCY; k++) begin
            stage_valid[k]  <= stage_valid[k-1];
            stage_window[k] <= stage_window[k-1];
        end
    end

    assign window_valid = stage_valid[LATENCY-1];
    assign window       = stage_window[LATENCY-1];

    // The tile must never fetch a row it has released or one that has not arrived.
    always_ff @(posedge core_clk) begin
        if (fetch_valid && !core_rst) begin
            int low, high;
            low  = int'(fetch_row) - 2 < 0 ? 0 : int'(fetch_row) - 2;
            high = int'(fetch_row) + 2 > height - 1 ? height - 1 : int'(fetch_row) + 2;
            if (low < int'(release_row))
                $error("band_slice stand-in: row %0d fetched below release_row %0d", low, release_row);
            if (high >= int'(ring_top_row))
                $error("band_slice stand-in: row %0d fetched before it arrived (top %0d)", high, ring_top_row);
            if (int'(fetch_col) >= width || int'(fetch_row) >= height)
                $error("band_slice stand-in: window center %0d,%0d outside the image", fetch_col, fetch_row);
        end
    end

endmodule
