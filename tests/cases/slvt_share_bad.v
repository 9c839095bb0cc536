// Netlist fragment with 2 SLVT cells in 5
module slvt_share_bad (
    input  wire a,
    input  wire b,
    input  wire clk,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;
    wire n4;

    NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
    AND2x2_ASAP7_75t_L u_and (.A(n2), .B(a), .Y(n3));
    BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
    DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));

endmodule
