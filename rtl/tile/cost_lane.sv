// Hamming distance of two 3x3 descriptor blocks, three register stages.
module cost_lane (
    input  logic         clk,
    input  logic [215:0] reference,
    input  logic [215:0] current,
    output logic [7:0]   cost
);

    // The first 210 bits are counted in 14 groups of 15 before the first register. The last
    // six reference and current bits are only registered and join the count in stage two.
    logic [13:0][3:0] group_count;
    logic [5:0]       spare_reference;
    logic [5:0]       spare_current;
    logic [3:0][5:0]  partial;             // partial[3] holds groups 12 and 13 only

    always_ff @(posedge clk) begin
        spare_reference <= reference[215:210];
        spare_current   <= current[215:210];
    end

`ifdef SYNTHESIS
    // The adders are built from CCU2C cells by hand, because generic mapping spends about
    // twice the LUTs here. Simulators take the plain version, which the out-of-context flow
    // proves equal to this one.
    //
    // Every half cell is one of three kinds. An INJECT half ties C low and D high, so its
    // LUT output is 0. It passes the incoming carry to S and starts a new carry from A^B,
    // because the carry generate term is the LUT value at C = D = 0. One chain therefore
    // holds many independent adders, each closed by the INJECT half of the next one. A FOLD
    // half adds two raw bit pairs (A^B and C^D) plus the carry, and an ADD half adds A and B.
    // The top bit of the last adder in a chain is taken from COUT, and nextpnr places the
    // feed-out cell for it.
    //
    // The adders of a chain are ordered by level, so no level waits on a false carry path
    // through a later one.
    localparam logic [15:0] INJECT = 16'h0006;
    localparam logic [15:0] FOLD   = 16'h6996;
    localparam logic [15:0] ADD    = 16'h96AA;

    localparam int GROUP_HALVES = 36;      // 8 leaves, 4 pair adders, 2 group adders
    localparam int MERGE_HALVES = 54;      // 7 adders of 4 bits, 3 of 5 bits, one pad
    localparam int FINAL_HALVES = 22;      // 2 adders of 6 bits, one of 7 bits

    function automatic logic [15:0] group_init(input int half);
        if (half < 16)
            return half % 2 == 0 ? INJECT : FOLD;
        else if (half < 28)
            return (half - 16) % 3 == 0 ? INJECT : ADD;
        else
            return (half - 28) % 4 == 0 ? INJECT : ADD;
    endfunction

    function automatic logic [15:0] merge_init(input int half);
        if (half < 35)
            return half % 5 == 0 ? INJECT : ADD;
        else if (half < 53)
            return (half - 35) % 6 == 0 ? INJECT : ADD;
        else
            return INJECT;
    endfunction

    function automatic logic [15:0] final_init(input int half);
        if (half < 14)
            return half % 7 == 0 ? INJECT : ADD;
        else
            return half == 14 ? INJECT : ADD;
    endfunction

    // STAGE ONE, TWO GROUPS PER CHAIN
    for (genvar k = 0; k < 7; k++) begin : g_group_chain
        logic [GROUP_HALVES-1:0] in_a, in_b, in_c, in_d, sum;
        logic [GROUP_HALVES/2:0] carry;

        // leaves, three raw bits each
        for (genvar m = 0; m < 8; m++) begin : g_leaf
            localparam int BIT = 30 * k + 15 * (m / 4) + 3 * (m % 4);
            assign {in_a[2*m], in_b[2*m], in_c[2*m], in_d[2*m]} =
                {reference[BIT], current[BIT], 1'b0, 1'b1};
            assign {in_a[2*m+1], in_b[2*m+1], in_c[2*m+1], in_d[2*m+1]} =
                {reference[BIT+1], current[BIT+1], reference[BIT+2], current[BIT+2]};
        end

        // leaf pairs, 2 + 2 bits and one raw bit
        for (genvar n = 0; n < 4; n++) begin : g_pair
            localparam int BIT = 30 * k + 15 * (n / 2) + 12 + n % 2;
            localparam int HALF = 16 + 3 * n;
            assign {in_a[HALF], in_b[HALF], in_c[HALF], in_d[HALF]} =
                {reference[BIT], current[BIT], 1'b0, 1'b1};
            for (genvar i = 0; i < 2; i++) begin : g_bit
                assign {in_a[HALF+1+i], in_b[HALF+1+i], in_c[HALF+1+i], in_d[HALF+1+i]} =
                    {sum[4*n+1+i], sum[4*n+3+i], 1'b0, 1'b1};
            end
        end

        // groups, 3 + 3 bits and one raw bit
        for (genvar g = 0; g < 2; g++) begin : g_group
            localparam int BIT = 30 * k + 15 * g + 14;
            localparam int HALF = 28 + 4 * g;
            assign {in_a[HALF], in_b[HALF], in_c[HALF], in_d[HALF]} =
                {reference[BIT], current[BIT], 1'b0, 1'b1};
            for (genvar i = 0; i < 3; i++) begin : g_bit
                assign {in_a[HALF+1+i], in_b[HALF+1+i], in_c[HALF+1+i], in_d[HALF+1+i]} =
                    {sum[6*g+17+i], sum[6*g+20+i], 1'b0, 1'b1};
            end
        end

        assign carry[0] = 1'b0;
        for (genvar c = 0; c < GROUP_HALVES / 2; c++) begin : g_cell
            CCU2C #(
                .INIT0(group_init(2 * c)), .INIT1(group_init(2 * c + 1)),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) u_cell (
                .CIN(carry[c]),
                .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(in_c[2*c]),   .D0(in_d[2*c]),
                .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(in_d[2*c+1]),
                .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT(carry[c+1])
            );
        end

        always_ff @(posedge clk) begin
            group_count[2*k]   <= sum[32:29];
            group_count[2*k+1] <= {carry[GROUP_HALVES/2], sum[35:33]};
        end
    end

    // STAGE TWO
    if (1) begin : g_merge
        logic [MERGE_HALVES-1:0] in_a, in_b, in_c, in_d, sum;
        logic [MERGE_HALVES/2:0] carry;

        // group pairs, 4 + 4 bits and one spare bit
        for (genvar j = 0; j < 7; j++) begin : g_pair
            localparam int HALF = 5 * j;
            if (j < 6) begin : g_spare
                assign {in_a[HALF], in_b[HALF]} = {spare_reference[j], spare_current[j]};
            end else begin : g_empty
                assign {in_a[HALF], in_b[HALF]} = 2'b00;
            end
            assign {in_c[HALF], in_d[HALF]} = 2'b01;
            for (genvar i = 0; i < 4; i++) begin : g_bit
                assign {in_a[HALF+1+i], in_b[HALF+1+i], in_c[HALF+1+i], in_d[HALF+1+i]} =
                    {group_count[2*j][i], group_count[2*j+1][i], 1'b0, 1'b1};
            end
        end

        // quads, 5 + 5 bits
        for (genvar n = 0; n < 3; n++) begin : g_quad
            localparam int HALF = 35 + 6 * n;
            assign {in_a[HALF], in_b[HALF], in_c[HALF], in_d[HALF]} = 4'b0001;
            for (genvar i = 0; i < 5; i++) begin : g_bit
                assign {in_a[HALF+1+i], in_b[HALF+1+i], in_c[HALF+1+i], in_d[HALF+1+i]} =
                    {sum[10*n+1+i], sum[10*n+6+i], 1'b0, 1'b1};
            end
        end

        // pad, closes quad 2
        assign {in_a[53], in_b[53], in_c[53], in_d[53]} = 4'b0001;

        assign carry[0] = 1'b0;
        for (genvar c = 0; c < MERGE_HALVES / 2; c++) begin : g_cell
            CCU2C #(
                .INIT0(merge_init(2 * c)), .INIT1(merge_init(2 * c + 1)),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) u_cell (
                .CIN(carry[c]),
                .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(in_c[2*c]),   .D0(in_d[2*c]),
                .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(in_d[2*c+1]),
                .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT(carry[c+1])
            );
        end

        always_ff @(posedge clk) begin
            for (int n = 0; n < 3; n++)
                partial[n] <= sum[6*n+36 +: 6];
            partial[3] <= {1'b0, sum[35:31]};
        end
    end

    // STAGE THREE
    if (1) begin : g_final
        logic [FINAL_HALVES-1:0] in_a, in_b, in_c, in_d, sum;
        logic [FINAL_HALVES/2:0] carry;

        for (genvar n = 0; n < 2; n++) begin : g_half_sum
            localparam int HALF = 7 * n;
            assign {in_a[HALF], in_b[HALF], in_c[HALF], in_d[HALF]} = 4'b0001;
            for (genvar i = 0; i < 6; i++) begin : g_bit
                assign {in_a[HALF+1+i], in_b[HALF+1+i], in_c[HALF+1+i], in_d[HALF+1+i]} =
                    {partial[2*n][i], partial[2*n+1][i], 1'b0, 1'b1};
            end
        end

        assign {in_a[14], in_b[14], in_c[14], in_d[14]} = 4'b0001;
        for (genvar i = 0; i < 7; i++) begin : g_bit
            assign {in_a[15+i], in_b[15+i], in_c[15+i], in_d[15+i]} =
                {sum[1+i], sum[8+i], 1'b0, 1'b1};
        end

        assign carry[0] = 1'b0;
        for (genvar c = 0; c < FINAL_HALVES / 2; c++) begin : g_cell
            CCU2C #(
                .INIT0(final_init(2 * c)), .INIT1(final_init(2 * c + 1)),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) u_cell (
                .CIN(carry[c]),
                .A0(in_a[2*c]),   .B0(in_b[2*c]),   .C0(in_c[2*c]),   .D0(in_d[2*c]),
                .A1(in_a[2*c+1]), .B1(in_b[2*c+1]), .C1(in_c[2*c+1]), .D1(in_d[2*c+1]),
                .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT(carry[c+1])
            );
        end

        always_ff @(posedge clk)
            cost <= {carry[FINAL_HALVES/2], sum[21:15]};
    end
`else
    logic [215:0] difference;
    logic [6:0][4:0] pair_count;

    assign difference = reference ^ current;

    function automatic logic [3:0] count15(input logic [14:0] bits);
        count15 = '0;
        for (int i = 0; i < 15; i++)
            count15 += 4'(bits[i]);
    endfunction

    // STAGE ONE
    always_ff @(posedge clk) begin
        for (int g = 0; g < 14; g++)
            group_count[g] <= count15(difference[15*g +: 15]);
    end

    // STAGE TWO
    always_comb begin
        for (int j = 0; j < 7; j++)
            pair_count[j] = 5'(group_count[2*j]) + 5'(group_count[2*j+1]);
        for (int j = 0; j < 6; j++)
            pair_count[j] += 5'(spare_reference[j] ^ spare_current[j]);
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 3; n++)
            partial[n] <= 6'(pair_count[2*n]) + 6'(pair_count[2*n+1]);
        partial[3] <= 6'(pair_count[6]);
    end

    // STAGE THREE
    always_ff @(posedge clk)
        cost <= 8'(partial[0]) + 8'(partial[1]) + 8'(partial[2]) + 8'(partial[3]);
`endif

endmodule
