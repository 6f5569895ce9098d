// Small stitched netlist for the chain check (deliberately bad: a spare cluster, and u_core.unchained in no chain)
module illiniza (clk, ring_clk, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
 sg13g2_sdfrbpq_1 \u_core.chain0[0]  (.Q(\u_core.chain0[0] ),
    .CLK(clk),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain0[1]  (.Q(\u_core.chain0[1] ),
    .CLK(clk),
    .SCD(\u_core.chain0[0] ),
    .SCE(scan_en));
 assign scan_out[0] = \u_core.chain0[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain1[0]  (.Q(\u_core.chain1[0] ),
    .CLK(clk),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain1[1]  (.Q(\u_core.chain1[1] ),
    .CLK(clk),
    .SCD(\u_core.chain1[0] ),
    .SCE(scan_en));
 assign scan_out[1] = \u_core.chain1[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain2[0]  (.Q(\u_core.chain2[0] ),
    .CLK(clk),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain2[1]  (.Q(\u_core.chain2[1] ),
    .CLK(clk),
    .SCD(\u_core.chain2[0] ),
    .SCE(scan_en));
 assign scan_out[2] = \u_core.chain2[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain3[0]  (.Q(\u_core.chain3[0] ),
    .CLK(clk),
    .SCD(scan_in[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain3[1]  (.Q(\u_core.chain3[1] ),
    .CLK(clk),
    .SCD(\u_core.chain3[0] ),
    .SCE(scan_en));
 assign scan_out[3] = \u_core.chain3[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain4[0]  (.Q(\u_core.chain4[0] ),
    .CLK(clk),
    .SCD(scan_in[4]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain4[1]  (.Q(\u_core.chain4[1] ),
    .CLK(clk),
    .SCD(\u_core.chain4[0] ),
    .SCE(scan_en));
 assign scan_out[4] = \u_core.chain4[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain5[0]  (.Q(\u_core.chain5[0] ),
    .CLK(clk),
    .SCD(scan_in[5]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain5[1]  (.Q(\u_core.chain5[1] ),
    .CLK(clk),
    .SCD(\u_core.chain5[0] ),
    .SCE(scan_en));
 assign scan_out[5] = \u_core.chain5[1] ;
 sg13g2_sdfrbpq_1 \u_core.chain6[0]  (.Q(\u_core.chain6[0] ),
    .CLK(clk),
    .SCD(scan_in[6]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.chain6[1]  (.Q(\u_core.chain6[1] ),
    .CLK(clk),
    .SCD(\u_core.chain6[0] ),
    .SCE(scan_en));
 assign scan_out[6] = \u_core.chain6[1] ;
 sg13g2_sdfrbpq_1 \u_config_ring.shift_register[0]  (.Q(\u_config_ring.shift_register[0] ),
    .CLK(ring_clk),
    .SCD(scan_in[7]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_config_ring.shift_register[1]  (.Q(\u_config_ring.shift_register[1] ),
    .CLK(ring_clk),
    .SCD(\u_config_ring.shift_register[0] ),
    .SCE(scan_en));
 assign scan_out[7] = \u_config_ring.shift_register[1] ;
 sg13g2_sdfrbpq_1 \u_core.unchained  (.Q(\u_core.unchained ),
    .CLK(clk),
    .SCD(\u_core.unchained ),
    .SCE(scan_en));
 sg13g2_tielo spare_0_tielo_0  (.L_LO(spare_0_tielo_net_0));
 sg13g2_tiehi spare_0_tiehi_0  (.L_HI(spare_0_tiehi_net_0));
 sg13g2_sdfrbpq_1 spare_0_sdfrbpq_0  (.CLK(spare_0_tielo_net_0),
    .D(spare_0_tielo_net_0),
    .RESET_B(spare_0_tiehi_net_0),
    .SCD(spare_0_tielo_net_0),
    .SCE(spare_0_tielo_net_0));
 sg13g2_inv_1 spare_0_inv_0  (.A(spare_0_tielo_net_0));
endmodule
