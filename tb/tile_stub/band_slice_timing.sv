// Synthesizable band slice stand-in with the real RAM and rotator shape, for timing the tile alone.
module band_slice #(
    parameter int TILE    = 0,
    parameter int HEIGHT0 = 800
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

    // The addressing is simplified, only the stage structure matters here.
    logic unused;

    assign unused    = ^{TILE[0], HEIGHT0[0], level, release_row};
    assign ref_ready = !core_rst && !start;

    always_ff @(posedge core_clk) begin
        if (core_rst || start)
            ring_top_row <= '0;
        else if (ref_valid && ref_word == 9'd426)
            ring_top_row <= 11'(ref_row) + 11'd1;
    end

    // FETCH STAGES
    logic        f1_valid, s2_valid, s3_valid, s4_valid;
    logic [9:0]  f1_row;
    logic [10:0] f1_col;
    logic [8:0]  s2_address [15];
    logic [2:0]  s2_row_select [5];
    logic [3:0]  s2_column_select [5];
    logic [2:0]  s3_row_select [5], s4_row_select [5];
    logic [3:0]  s3_column_select [5], s4_column_select [5];
    logic [71:0] read_data [15];
    logic [215:0] s4_slots [5];

    always_ff @(posedge core_clk) begin
        f1_valid <= !core_rst && fetch_valid;
        f1_row   <= fetch_row;
        f1_col   <= fetch_col;
        s2_valid <= !core_rst && f1_valid;
        for (int k = 0; k < 15; k++)
            s2_address[k] <= {f1_row[4:0], 4'(f1_col[10:2] + 9'(k))};
        for (int i = 0; i < 5; i++)
            s2_row_select[i] <= 3'(f1_row[2:0] + 3'(i)) > 3'd4 ? 3'(f1_row[2:0] + 3'(i)) - 3'd5 : 3'(f1_row[2:0] + 3'(i));
        for (int j = 0; j < 5; j++)
            s2_column_select[j] <= f1_col[3:0] + 4'(j) > 4'd8 ? f1_col[3:0] + 4'(j) - 4'd9 : f1_col[3:0] + 4'(j);
        s3_valid         <= !core_rst && s2_valid;
        s3_row_select    <= s2_row_select;
        s3_column_select <= s2_column_select;
        s4_valid         <= !core_rst && s3_valid;
        s4_row_select    <= s3_row_select;
        s4_column_select <= s3_column_select;
        for (int b = 0; b < 5; b++)
            s4_slots[b] <= {read_data[3*b+2], read_data[3*b+1], read_data[3*b]};
    end

    for (genvar k = 0; k < 15; k++) begin : gen_ram
        band_ram u_ram (
            .clk          (core_clk),
            .write_enable (ref_valid && ref_word[3:0] == 4'(k)),
            .write_address({ref_row[4:0], ref_word[7:4]}),
            .write_data   (ref_data),
            .read_enable  (s2_valid),
            .read_address (s2_address[k]),
            .read_data    (read_data[k])
        );
    end

    // ROTATORS
    always_ff @(posedge core_clk) begin
        window_valid <= !core_rst && s4_valid;
        for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++)
                window[24*(5*i+j) +: 24] <= s4_slots[s4_row_select[i]][24*s4_column_select[j] +: 24];
    end

endmodule
