.. Written by make pins-b0 with scripts/compare_pins.py; do not edit.

Pins of revision B0 against A0
==============================

This record compares the routed layouts build/engine/final.def (A0, written 2026-12-22 16:58 UTC)
and build/engine_b0/final.def (B0, written 2026-12-22 18:27 UTC), as read at commit 9f8fcf6 with
changes. The A0 die is 249.156 x 775.440 um and the B0 die 224.208 x 775.440 um.

Coordinates are the centres of the pin shapes in um, x from the west edge and y from the south edge.
A north or south pin keeps the rule where B0 has it on the same edge and layer at the same x and y.
An east pin keeps it where B0 has it on the east edge and the same layer at the same y, and the east
pins stand in the same order from south to north. Neither layout may have a pin on the west edge.

B0 has 1375 signal pins (217 south, 579 north, 579 east). 1375 of 1375 pins keep the rule.

=================  =====  =====  =======  =======  =======  =======  ====
pin                edge   layer  A0 x     A0 y     B0 x     B0 y     rule
=================  =====  =====  =======  =======  =======  =======  ====
s_axil_bresp[0]    south  M5     5.004    0.042    5.004    0.042    kept
s_axil_bresp[1]    south  M5     5.100    0.042    5.100    0.042    kept
s_axil_rresp[0]    south  M5     5.196    0.042    5.196    0.042    kept
s_axil_rresp[1]    south  M5     5.292    0.042    5.292    0.042    kept
scan_out[40]       south  M5     5.388    0.042    5.388    0.042    kept
scan_out[41]       south  M5     5.484    0.042    5.484    0.042    kept
scan_out[42]       south  M5     5.580    0.042    5.580    0.042    kept
scan_out[43]       south  M5     5.676    0.042    5.676    0.042    kept
scan_out[44]       south  M5     5.772    0.042    5.772    0.042    kept
scan_out[45]       south  M5     5.868    0.042    5.868    0.042    kept
scan_out[46]       south  M5     5.964    0.042    5.964    0.042    kept
scan_out[47]       south  M5     6.060    0.042    6.060    0.042    kept
scan_out[48]       south  M5     6.156    0.042    6.156    0.042    kept
scan_out[49]       south  M5     6.252    0.042    6.252    0.042    kept
scan_out[50]       south  M5     6.348    0.042    6.348    0.042    kept
scan_out[51]       south  M5     6.444    0.042    6.444    0.042    kept
scan_in[1]         south  M5     8.268    0.042    8.268    0.042    kept
scan_in[12]        south  M5     8.364    0.042    8.364    0.042    kept
scan_in[0]         south  M5     8.460    0.042    8.460    0.042    kept
scan_in[13]        south  M5     8.556    0.042    8.556    0.042    kept
scan_in[14]        south  M5     8.652    0.042    8.652    0.042    kept
scan_in[2]         south  M5     8.748    0.042    8.748    0.042    kept
scan_in[15]        south  M5     8.844    0.042    8.844    0.042    kept
scan_in[3]         south  M5     8.940    0.042    8.940    0.042    kept
scan_out[17]       south  M5     40.428   0.042    40.428   0.042    kept
scan_out[15]       south  M5     41.772   0.042    41.772   0.042    kept
scan_out[3]        south  M5     49.548   0.042    49.548   0.042    kept
scan_out[13]       south  M5     53.580   0.042    53.580   0.042    kept
scan_out[5]        south  M5     56.844   0.042    56.844   0.042    kept
scan_out[14]       south  M5     57.132   0.042    57.132   0.042    kept
scan_out[2]        south  M5     57.900   0.042    57.900   0.042    kept
scan_out[0]        south  M5     58.572   0.042    58.572   0.042    kept
scan_out[1]        south  M5     58.668   0.042    58.668   0.042    kept
scan_out[4]        south  M5     66.252   0.042    66.252   0.042    kept
scan_out[16]       south  M5     66.444   0.042    66.444   0.042    kept
scan_out[12]       south  M5     68.556   0.042    68.556   0.042    kept
scan_in[24]        south  M5     71.244   0.042    71.244   0.042    kept
scan_in[34]        south  M5     71.340   0.042    71.340   0.042    kept
scan_in[35]        south  M5     71.436   0.042    71.436   0.042    kept
scan_in[36]        south  M5     71.532   0.042    71.532   0.042    kept
scan_in[37]        south  M5     71.628   0.042    71.628   0.042    kept
scan_in[38]        south  M5     71.724   0.042    71.724   0.042    kept
scan_in[39]        south  M5     71.820   0.042    71.820   0.042    kept
scan_in[25]        south  M5     71.916   0.042    71.916   0.042    kept
scan_in[26]        south  M5     72.012   0.042    72.012   0.042    kept
scan_in[27]        south  M5     72.108   0.042    72.108   0.042    kept
clk                south  M5     80.364   0.042    80.364   0.042    kept
scan_en            south  M5     86.412   0.042    86.412   0.042    kept
test_mode          south  M5     92.556   0.042    92.556   0.042    kept
s_axil_awaddr[6]   south  M5     95.820   0.042    95.820   0.042    kept
s_axil_awaddr[8]   south  M5     95.916   0.042    95.916   0.042    kept
s_axil_awaddr[7]   south  M5     96.012   0.042    96.012   0.042    kept
s_axil_awaddr[9]   south  M5     96.108   0.042    96.108   0.042    kept
s_axil_rdata[15]   south  M5     96.204   0.042    96.204   0.042    kept
s_axil_awaddr[11]  south  M5     96.588   0.042    96.588   0.042    kept
s_axil_awaddr[10]  south  M5     96.684   0.042    96.684   0.042    kept
s_axil_rdata[7]    south  M5     97.356   0.042    97.356   0.042    kept
s_axil_rdata[25]   south  M5     97.452   0.042    97.452   0.042    kept
s_axil_awaddr[5]   south  M5     97.644   0.042    97.644   0.042    kept
s_axil_awaddr[4]   south  M5     97.740   0.042    97.740   0.042    kept
s_axil_rdata[19]   south  M5     98.316   0.042    98.316   0.042    kept
s_axil_awaddr[3]   south  M5     98.508   0.042    98.508   0.042    kept
s_axil_awaddr[2]   south  M5     98.604   0.042    98.604   0.042    kept
s_axil_aclk        south  M5     98.700   0.042    98.700   0.042    kept
s_axil_wdata[9]    south  M5     98.796   0.042    98.796   0.042    kept
s_axil_wstrb[1]    south  M5     98.892   0.042    98.892   0.042    kept
s_axil_wdata[8]    south  M5     98.988   0.042    98.988   0.042    kept
s_axil_wstrb[0]    south  M5     99.084   0.042    99.084   0.042    kept
s_axil_araddr[11]  south  M5     99.180   0.042    99.180   0.042    kept
s_axil_araddr[10]  south  M5     99.276   0.042    99.276   0.042    kept
s_axil_araddr[4]   south  M5     99.372   0.042    99.372   0.042    kept
s_axil_araddr[5]   south  M5     99.468   0.042    99.468   0.042    kept
s_axil_araddr[9]   south  M5     99.564   0.042    99.564   0.042    kept
s_axil_araddr[8]   south  M5     99.660   0.042    99.660   0.042    kept
s_axil_wdata[16]   south  M5     99.756   0.042    99.756   0.042    kept
s_axil_wstrb[2]    south  M5     99.852   0.042    99.852   0.042    kept
s_axil_araddr[6]   south  M5     99.948   0.042    99.948   0.042    kept
s_axil_araddr[7]   south  M5     100.044  0.042    100.044  0.042    kept
s_axil_araddr[2]   south  M5     100.140  0.042    100.140  0.042    kept
s_axil_wdata[18]   south  M5     100.236  0.042    100.236  0.042    kept
s_axil_wdata[17]   south  M5     100.332  0.042    100.332  0.042    kept
s_axil_araddr[3]   south  M5     100.428  0.042    100.428  0.042    kept
s_axil_wdata[0]    south  M5     100.524  0.042    100.524  0.042    kept
s_axil_wdata[1]    south  M5     100.620  0.042    100.620  0.042    kept
s_axil_wdata[2]    south  M5     100.812  0.042    100.812  0.042    kept
s_axil_wstrb[3]    south  M5     100.908  0.042    100.908  0.042    kept
scan_in[16]        south  M5     101.388  0.042    101.388  0.042    kept
scan_in[4]         south  M5     101.484  0.042    101.484  0.042    kept
scan_in[17]        south  M5     101.580  0.042    101.580  0.042    kept
scan_in[5]         south  M5     101.676  0.042    101.676  0.042    kept
s_axil_wdata[15]   south  M5     102.156  0.042    102.156  0.042    kept
s_axil_wdata[14]   south  M5     102.252  0.042    102.252  0.042    kept
s_axil_wdata[13]   south  M5     102.348  0.042    102.348  0.042    kept
s_axil_wdata[12]   south  M5     102.444  0.042    102.444  0.042    kept
s_axil_wdata[11]   south  M5     102.540  0.042    102.540  0.042    kept
s_axil_wdata[10]   south  M5     102.732  0.042    102.732  0.042    kept
s_axil_rdata[31]   south  M5     103.020  0.042    103.020  0.042    kept
s_axil_wdata[7]    south  M5     103.116  0.042    103.116  0.042    kept
s_axil_wdata[5]    south  M5     103.308  0.042    103.308  0.042    kept
s_axil_wdata[3]    south  M5     103.404  0.042    103.404  0.042    kept
s_axil_wdata[4]    south  M5     103.500  0.042    103.500  0.042    kept
s_axil_wdata[6]    south  M5     103.596  0.042    103.596  0.042    kept
s_axil_wdata[19]   south  M5     103.980  0.042    103.980  0.042    kept
s_axil_wdata[22]   south  M5     104.172  0.042    104.172  0.042    kept
s_axil_wdata[23]   south  M5     104.364  0.042    104.364  0.042    kept
s_axil_wdata[21]   south  M5     104.460  0.042    104.460  0.042    kept
s_axil_wdata[20]   south  M5     104.556  0.042    104.556  0.042    kept
s_axil_bvalid      south  M5     105.132  0.042    105.132  0.042    kept
s_axil_bready      south  M5     105.804  0.042    105.804  0.042    kept
s_axil_wdata[30]   south  M5     105.900  0.042    105.900  0.042    kept
s_axil_wdata[24]   south  M5     105.996  0.042    105.996  0.042    kept
s_axil_rdata[12]   south  M5     106.092  0.042    106.092  0.042    kept
s_axil_wdata[27]   south  M5     106.188  0.042    106.188  0.042    kept
s_axil_wdata[29]   south  M5     106.284  0.042    106.284  0.042    kept
s_axil_wdata[25]   south  M5     106.668  0.042    106.668  0.042    kept
s_axil_wdata[31]   south  M5     106.764  0.042    106.764  0.042    kept
s_axil_wdata[26]   south  M5     106.860  0.042    106.860  0.042    kept
s_axil_wdata[28]   south  M5     106.956  0.042    106.956  0.042    kept
s_axil_rdata[9]    south  M5     107.052  0.042    107.052  0.042    kept
s_axil_rdata[13]   south  M5     107.148  0.042    107.148  0.042    kept
s_axil_awvalid     south  M5     107.244  0.042    107.244  0.042    kept
s_axil_wvalid      south  M5     107.340  0.042    107.340  0.042    kept
s_axil_rdata[24]   south  M5     107.436  0.042    107.436  0.042    kept
s_axil_rdata[21]   south  M5     107.628  0.042    107.628  0.042    kept
s_axil_awready     south  M5     107.724  0.042    107.724  0.042    kept
s_axil_rdata[3]    south  M5     107.820  0.042    107.820  0.042    kept
s_axil_rdata[18]   south  M5     108.012  0.042    108.012  0.042    kept
s_axil_rdata[17]   south  M5     108.108  0.042    108.108  0.042    kept
s_axil_rdata[11]   south  M5     108.204  0.042    108.204  0.042    kept
s_axil_rdata[16]   south  M5     108.300  0.042    108.300  0.042    kept
s_axil_rdata[22]   south  M5     108.876  0.042    108.876  0.042    kept
s_axil_rdata[1]    south  M5     108.972  0.042    108.972  0.042    kept
s_axil_rdata[2]    south  M5     109.068  0.042    109.068  0.042    kept
s_axil_arvalid     south  M5     109.164  0.042    109.164  0.042    kept
s_axil_rdata[4]    south  M5     109.356  0.042    109.356  0.042    kept
s_axil_rdata[29]   south  M5     109.548  0.042    109.548  0.042    kept
s_axil_aresetn     south  M5     109.644  0.042    109.644  0.042    kept
rst_n              south  M5     109.740  0.042    109.740  0.042    kept
s_axil_rdata[28]   south  M5     109.836  0.042    109.836  0.042    kept
s_axil_rdata[26]   south  M5     109.932  0.042    109.932  0.042    kept
s_axil_rready      south  M5     110.220  0.042    110.220  0.042    kept
s_axil_rdata[30]   south  M5     110.508  0.042    110.508  0.042    kept
s_axil_rdata[23]   south  M5     110.604  0.042    110.604  0.042    kept
scan_out[26]       south  M5     110.700  0.042    110.700  0.042    kept
s_axil_rdata[6]    south  M5     110.796  0.042    110.796  0.042    kept
s_axil_wready      south  M5     110.988  0.042    110.988  0.042    kept
scan_out[24]       south  M5     111.084  0.042    111.084  0.042    kept
s_axil_rdata[8]    south  M5     111.180  0.042    111.180  0.042    kept
s_axil_rdata[0]    south  M5     111.276  0.042    111.276  0.042    kept
s_axil_rdata[10]   south  M5     111.372  0.042    111.372  0.042    kept
irq                south  M5     111.468  0.042    111.468  0.042    kept
s_axil_rdata[5]    south  M5     111.564  0.042    111.564  0.042    kept
scan_out[36]       south  M5     111.660  0.042    111.660  0.042    kept
scan_out[39]       south  M5     111.756  0.042    111.756  0.042    kept
scan_out[35]       south  M5     111.852  0.042    111.852  0.042    kept
scan_out[38]       south  M5     111.948  0.042    111.948  0.042    kept
scan_out[30]       south  M5     112.044  0.042    112.044  0.042    kept
scan_out[33]       south  M5     112.140  0.042    112.140  0.042    kept
scan_out[31]       south  M5     112.236  0.042    112.236  0.042    kept
scan_out[29]       south  M5     112.332  0.042    112.332  0.042    kept
scan_out[28]       south  M5     112.428  0.042    112.428  0.042    kept
scan_out[25]       south  M5     112.524  0.042    112.524  0.042    kept
scan_out[34]       south  M5     112.620  0.042    112.620  0.042    kept
scan_out[27]       south  M5     112.716  0.042    112.716  0.042    kept
s_axil_rdata[27]   south  M5     112.812  0.042    112.812  0.042    kept
s_axil_rdata[14]   south  M5     112.908  0.042    112.908  0.042    kept
s_axil_rdata[20]   south  M5     113.004  0.042    113.004  0.042    kept
scan_out[32]       south  M5     113.100  0.042    113.100  0.042    kept
scan_out[37]       south  M5     113.196  0.042    113.196  0.042    kept
s_axil_rvalid      south  M5     113.292  0.042    113.292  0.042    kept
scan_in[7]         south  M5     116.268  0.042    116.268  0.042    kept
scan_in[6]         south  M5     116.364  0.042    116.364  0.042    kept
scan_in[18]        south  M5     116.460  0.042    116.460  0.042    kept
scan_in[19]        south  M5     116.556  0.042    116.556  0.042    kept
scan_in[20]        south  M5     116.652  0.042    116.652  0.042    kept
scan_in[8]         south  M5     116.748  0.042    116.748  0.042    kept
scan_in[21]        south  M5     116.844  0.042    116.844  0.042    kept
scan_in[9]         south  M5     116.940  0.042    116.940  0.042    kept
s_axil_arready     south  M5     117.516  0.042    117.516  0.042    kept
scan_out[18]       south  M5     157.164  0.042    157.164  0.042    kept
scan_out[21]       south  M5     160.044  0.042    160.044  0.042    kept
scan_out[23]       south  M5     160.140  0.042    160.140  0.042    kept
scan_out[20]       south  M5     160.620  0.042    160.620  0.042    kept
scan_out[22]       south  M5     160.908  0.042    160.908  0.042    kept
scan_out[19]       south  M5     163.884  0.042    163.884  0.042    kept
scan_in[28]        south  M5     209.100  0.042    209.100  0.042    kept
scan_in[29]        south  M5     209.196  0.042    209.196  0.042    kept
scan_in[30]        south  M5     209.292  0.042    209.292  0.042    kept
scan_in[31]        south  M5     209.388  0.042    209.388  0.042    kept
scan_in[32]        south  M5     209.484  0.042    209.484  0.042    kept
scan_in[10]        south  M5     209.580  0.042    209.580  0.042    kept
scan_in[11]        south  M5     209.676  0.042    209.676  0.042    kept
scan_in[22]        south  M5     209.772  0.042    209.772  0.042    kept
scan_in[23]        south  M5     209.868  0.042    209.868  0.042    kept
scan_in[33]        south  M5     209.964  0.042    209.964  0.042    kept
scan_out[10]       south  M5     213.036  0.042    213.036  0.042    kept
scan_out[9]        south  M5     213.324  0.042    213.324  0.042    kept
scan_out[11]       south  M5     213.420  0.042    213.420  0.042    kept
scan_out[8]        south  M5     213.516  0.042    213.516  0.042    kept
scan_out[7]        south  M5     213.612  0.042    213.612  0.042    kept
scan_out[6]        south  M5     214.284  0.042    214.284  0.042    kept
s_axil_araddr[0]   south  M5     217.740  0.042    217.740  0.042    kept
s_axil_araddr[1]   south  M5     217.836  0.042    217.836  0.042    kept
s_axil_awaddr[0]   south  M5     217.932  0.042    217.932  0.042    kept
s_axil_awaddr[1]   south  M5     218.028  0.042    218.028  0.042    kept
scan_in[40]        south  M5     218.124  0.042    218.124  0.042    kept
scan_in[41]        south  M5     218.220  0.042    218.220  0.042    kept
scan_in[42]        south  M5     218.316  0.042    218.316  0.042    kept
scan_in[43]        south  M5     218.412  0.042    218.412  0.042    kept
scan_in[44]        south  M5     218.508  0.042    218.508  0.042    kept
scan_in[45]        south  M5     218.604  0.042    218.604  0.042    kept
scan_in[46]        south  M5     218.700  0.042    218.700  0.042    kept
scan_in[47]        south  M5     218.796  0.042    218.796  0.042    kept
scan_in[48]        south  M5     218.892  0.042    218.892  0.042    kept
scan_in[49]        south  M5     218.988  0.042    218.988  0.042    kept
scan_in[50]        south  M5     219.084  0.042    219.084  0.042    kept
scan_in[51]        south  M5     219.180  0.042    219.180  0.042    kept
m_axis_tdata[6]    north  M5     5.004    775.398  5.004    775.398  kept
m_axis_tdata[58]   north  M5     5.100    775.398  5.100    775.398  kept
m_axis_tdata[37]   north  M5     5.196    775.398  5.196    775.398  kept
m_axis_tdata[60]   north  M5     5.292    775.398  5.292    775.398  kept
m_axis_tdata[9]    north  M5     5.388    775.398  5.388    775.398  kept
m_axis_tdata[63]   north  M5     5.484    775.398  5.484    775.398  kept
m_axis_tdata[7]    north  M5     5.580    775.398  5.580    775.398  kept
m_axis_tdata[49]   north  M5     5.676    775.398  5.676    775.398  kept
m_axis_tdata[18]   north  M5     5.772    775.398  5.772    775.398  kept
m_axis_tdata[47]   north  M5     5.868    775.398  5.868    775.398  kept
m_axis_tdata[56]   north  M5     5.964    775.398  5.964    775.398  kept
m_axis_tdata[22]   north  M5     6.060    775.398  6.060    775.398  kept
m_axis_tdata[52]   north  M5     6.156    775.398  6.156    775.398  kept
m_axis_tdata[20]   north  M5     6.252    775.398  6.252    775.398  kept
m_axis_tdata[23]   north  M5     6.348    775.398  6.348    775.398  kept
m_axis_tdata[48]   north  M5     6.444    775.398  6.444    775.398  kept
m_axis_tdata[62]   north  M5     6.540    775.398  6.540    775.398  kept
m_axis_tdata[27]   north  M5     6.636    775.398  6.636    775.398  kept
m_axis_tdata[36]   north  M5     6.732    775.398  6.732    775.398  kept
m_axis_tdata[33]   north  M5     6.828    775.398  6.828    775.398  kept
m_axis_tdata[46]   north  M5     6.924    775.398  6.924    775.398  kept
m_axis_tdata[31]   north  M5     7.020    775.398  7.020    775.398  kept
m_axis_tdata[55]   north  M5     7.116    775.398  7.116    775.398  kept
m_axis_tdata[29]   north  M5     7.212    775.398  7.212    775.398  kept
m_axis_tdata[51]   north  M5     7.308    775.398  7.308    775.398  kept
m_axis_tdata[28]   north  M5     7.404    775.398  7.404    775.398  kept
m_axis_tdata[12]   north  M5     7.500    775.398  7.500    775.398  kept
m_axis_tdata[3]    north  M5     7.596    775.398  7.596    775.398  kept
m_axis_tdata[38]   north  M5     7.692    775.398  7.692    775.398  kept
m_axis_tdata[53]   north  M5     7.788    775.398  7.788    775.398  kept
m_axis_tdata[41]   north  M5     7.884    775.398  7.884    775.398  kept
m_axis_tdata[50]   north  M5     7.980    775.398  7.980    775.398  kept
m_axis_tdata[45]   north  M5     8.076    775.398  8.076    775.398  kept
m_axis_tdata[30]   north  M5     8.172    775.398  8.172    775.398  kept
m_axis_tdata[19]   north  M5     8.268    775.398  8.268    775.398  kept
m_axis_tdata[24]   north  M5     8.364    775.398  8.364    775.398  kept
m_axis_tdata[17]   north  M5     8.460    775.398  8.460    775.398  kept
m_axis_tdata[57]   north  M5     8.556    775.398  8.556    775.398  kept
m_axis_tdata[42]   north  M5     8.652    775.398  8.652    775.398  kept
m_axis_tdata[35]   north  M5     8.748    775.398  8.748    775.398  kept
m_axis_tdata[21]   north  M5     8.844    775.398  8.844    775.398  kept
m_axis_tdata[40]   north  M5     8.940    775.398  8.940    775.398  kept
m_axis_tdata[32]   north  M5     9.036    775.398  9.036    775.398  kept
m_axis_tdata[1]    north  M5     9.132    775.398  9.132    775.398  kept
m_axis_tdata[4]    north  M5     9.228    775.398  9.228    775.398  kept
m_axis_tdata[10]   north  M5     9.324    775.398  9.324    775.398  kept
m_axis_tdata[59]   north  M5     9.420    775.398  9.420    775.398  kept
m_axis_tdata[13]   north  M5     9.516    775.398  9.516    775.398  kept
m_axis_tdata[25]   north  M5     9.612    775.398  9.612    775.398  kept
m_axis_tdata[15]   north  M5     9.708    775.398  9.708    775.398  kept
m_axis_tdata[0]    north  M5     9.804    775.398  9.804    775.398  kept
m_axis_tdata[16]   north  M5     9.900    775.398  9.900    775.398  kept
m_axis_tdata[14]   north  M5     9.996    775.398  9.996    775.398  kept
m_axis_tkeep[0]    north  M5     10.092   775.398  10.092   775.398  kept
m_axis_tkeep[6]    north  M5     10.188   775.398  10.188   775.398  kept
m_axis_tkeep[2]    north  M5     10.284   775.398  10.284   775.398  kept
m_axis_tkeep[7]    north  M5     10.380   775.398  10.380   775.398  kept
m_axis_tkeep[5]    north  M5     10.476   775.398  10.476   775.398  kept
m_axis_tkeep[4]    north  M5     10.572   775.398  10.572   775.398  kept
m_axis_tkeep[1]    north  M5     10.668   775.398  10.668   775.398  kept
m_axis_tkeep[3]    north  M5     10.764   775.398  10.764   775.398  kept
m_axis_tdata[39]   north  M5     25.836   775.398  25.836   775.398  kept
m_axis_tdata[8]    north  M5     29.004   775.398  29.004   775.398  kept
m_axis_tdata[61]   north  M5     29.100   775.398  29.100   775.398  kept
m_axis_tdata[5]    north  M5     29.196   775.398  29.196   775.398  kept
m_axis_tdata[54]   north  M5     29.292   775.398  29.292   775.398  kept
m_axis_tdata[44]   north  M5     29.388   775.398  29.388   775.398  kept
m_axis_tdata[43]   north  M5     29.484   775.398  29.484   775.398  kept
m_axis_tdata[34]   north  M5     29.580   775.398  29.580   775.398  kept
m_axis_tdata[2]    north  M5     29.676   775.398  29.676   775.398  kept
m_axis_tdata[26]   north  M5     29.772   775.398  29.772   775.398  kept
m_axis_tdata[11]   north  M5     29.868   775.398  29.868   775.398  kept
m_axis_tkeep[10]   north  M5     29.964   775.398  29.964   775.398  kept
m_axis_tkeep[13]   north  M5     30.060   775.398  30.060   775.398  kept
m_axis_tkeep[12]   north  M5     30.156   775.398  30.156   775.398  kept
m_axis_tkeep[11]   north  M5     30.252   775.398  30.252   775.398  kept
m_axis_tkeep[9]    north  M5     30.348   775.398  30.348   775.398  kept
m_axis_tkeep[15]   north  M5     30.444   775.398  30.444   775.398  kept
m_axis_tkeep[8]    north  M5     30.540   775.398  30.540   775.398  kept
m_axis_tkeep[14]   north  M5     30.636   775.398  30.636   775.398  kept
m_axis_tdata[99]   north  M5     48.684   775.398  48.684   775.398  kept
m_axis_tdata[98]   north  M5     48.780   775.398  48.780   775.398  kept
m_axis_tdata[97]   north  M5     48.876   775.398  48.876   775.398  kept
m_axis_tdata[96]   north  M5     48.972   775.398  48.972   775.398  kept
m_axis_tdata[95]   north  M5     49.068   775.398  49.068   775.398  kept
m_axis_tdata[94]   north  M5     49.164   775.398  49.164   775.398  kept
m_axis_tdata[93]   north  M5     49.260   775.398  49.260   775.398  kept
m_axis_tdata[92]   north  M5     49.356   775.398  49.356   775.398  kept
m_axis_tdata[91]   north  M5     49.452   775.398  49.452   775.398  kept
m_axis_tdata[90]   north  M5     49.548   775.398  49.548   775.398  kept
m_axis_tdata[89]   north  M5     49.644   775.398  49.644   775.398  kept
m_axis_tdata[88]   north  M5     49.740   775.398  49.740   775.398  kept
m_axis_tdata[87]   north  M5     49.836   775.398  49.836   775.398  kept
m_axis_tdata[86]   north  M5     49.932   775.398  49.932   775.398  kept
m_axis_tdata[85]   north  M5     50.028   775.398  50.028   775.398  kept
m_axis_tdata[84]   north  M5     50.124   775.398  50.124   775.398  kept
m_axis_tdata[83]   north  M5     50.220   775.398  50.220   775.398  kept
m_axis_tdata[82]   north  M5     50.316   775.398  50.316   775.398  kept
m_axis_tdata[81]   north  M5     50.412   775.398  50.412   775.398  kept
m_axis_tdata[80]   north  M5     50.508   775.398  50.508   775.398  kept
m_axis_tdata[79]   north  M5     50.604   775.398  50.604   775.398  kept
m_axis_tdata[78]   north  M5     50.700   775.398  50.700   775.398  kept
m_axis_tdata[77]   north  M5     50.796   775.398  50.796   775.398  kept
m_axis_tdata[76]   north  M5     50.892   775.398  50.892   775.398  kept
m_axis_tdata[75]   north  M5     50.988   775.398  50.988   775.398  kept
m_axis_tdata[74]   north  M5     51.084   775.398  51.084   775.398  kept
m_axis_tdata[73]   north  M5     51.180   775.398  51.180   775.398  kept
m_axis_tdata[72]   north  M5     51.276   775.398  51.276   775.398  kept
m_axis_tdata[71]   north  M5     51.372   775.398  51.372   775.398  kept
m_axis_tdata[70]   north  M5     51.468   775.398  51.468   775.398  kept
m_axis_tdata[69]   north  M5     51.564   775.398  51.564   775.398  kept
m_axis_tdata[68]   north  M5     51.660   775.398  51.660   775.398  kept
m_axis_tdata[67]   north  M5     51.756   775.398  51.756   775.398  kept
m_axis_tdata[66]   north  M5     51.852   775.398  51.852   775.398  kept
m_axis_tdata[65]   north  M5     51.948   775.398  51.948   775.398  kept
m_axis_tdata[64]   north  M5     52.044   775.398  52.044   775.398  kept
m_axis_tdata[127]  north  M5     52.140   775.398  52.140   775.398  kept
m_axis_tdata[126]  north  M5     52.236   775.398  52.236   775.398  kept
m_axis_tdata[125]  north  M5     52.332   775.398  52.332   775.398  kept
m_axis_tdata[124]  north  M5     52.428   775.398  52.428   775.398  kept
m_axis_tdata[123]  north  M5     52.524   775.398  52.524   775.398  kept
m_axis_tdata[122]  north  M5     52.620   775.398  52.620   775.398  kept
m_axis_tdata[121]  north  M5     52.716   775.398  52.716   775.398  kept
m_axis_tdata[120]  north  M5     52.812   775.398  52.812   775.398  kept
m_axis_tdata[119]  north  M5     52.908   775.398  52.908   775.398  kept
m_axis_tdata[118]  north  M5     53.004   775.398  53.004   775.398  kept
m_axis_tdata[117]  north  M5     53.100   775.398  53.100   775.398  kept
m_axis_tdata[116]  north  M5     53.196   775.398  53.196   775.398  kept
m_axis_tdata[115]  north  M5     53.292   775.398  53.292   775.398  kept
m_axis_tdata[114]  north  M5     53.388   775.398  53.388   775.398  kept
m_axis_tdata[113]  north  M5     53.484   775.398  53.484   775.398  kept
m_axis_tdata[112]  north  M5     53.580   775.398  53.580   775.398  kept
m_axis_tdata[111]  north  M5     53.676   775.398  53.676   775.398  kept
m_axis_tdata[110]  north  M5     53.772   775.398  53.772   775.398  kept
m_axis_tdata[109]  north  M5     53.868   775.398  53.868   775.398  kept
m_axis_tdata[108]  north  M5     53.964   775.398  53.964   775.398  kept
m_axis_tdata[107]  north  M5     54.060   775.398  54.060   775.398  kept
m_axis_tdata[106]  north  M5     54.156   775.398  54.156   775.398  kept
m_axis_tdata[105]  north  M5     54.252   775.398  54.252   775.398  kept
m_axis_tdata[104]  north  M5     54.348   775.398  54.348   775.398  kept
m_axis_tdata[103]  north  M5     54.444   775.398  54.444   775.398  kept
m_axis_tdata[102]  north  M5     54.540   775.398  54.540   775.398  kept
m_axis_tdata[101]  north  M5     54.636   775.398  54.636   775.398  kept
m_axis_tdata[100]  north  M5     54.732   775.398  54.732   775.398  kept
m_axis_tkeep[23]   north  M5     72.876   775.398  72.876   775.398  kept
m_axis_tkeep[22]   north  M5     72.972   775.398  72.972   775.398  kept
m_axis_tkeep[21]   north  M5     73.068   775.398  73.068   775.398  kept
m_axis_tkeep[20]   north  M5     73.164   775.398  73.164   775.398  kept
m_axis_tkeep[19]   north  M5     73.260   775.398  73.260   775.398  kept
m_axis_tkeep[18]   north  M5     73.356   775.398  73.356   775.398  kept
m_axis_tkeep[17]   north  M5     73.452   775.398  73.452   775.398  kept
m_axis_tkeep[16]   north  M5     73.548   775.398  73.548   775.398  kept
m_axis_tdata[191]  north  M5     73.644   775.398  73.644   775.398  kept
m_axis_tdata[190]  north  M5     73.740   775.398  73.740   775.398  kept
m_axis_tdata[189]  north  M5     73.836   775.398  73.836   775.398  kept
m_axis_tdata[188]  north  M5     73.932   775.398  73.932   775.398  kept
m_axis_tdata[187]  north  M5     74.028   775.398  74.028   775.398  kept
m_axis_tdata[186]  north  M5     74.124   775.398  74.124   775.398  kept
m_axis_tdata[185]  north  M5     74.220   775.398  74.220   775.398  kept
m_axis_tdata[184]  north  M5     74.316   775.398  74.316   775.398  kept
m_axis_tdata[183]  north  M5     74.412   775.398  74.412   775.398  kept
m_axis_tdata[182]  north  M5     74.508   775.398  74.508   775.398  kept
m_axis_tdata[181]  north  M5     74.604   775.398  74.604   775.398  kept
m_axis_tdata[180]  north  M5     74.700   775.398  74.700   775.398  kept
m_axis_tdata[179]  north  M5     74.796   775.398  74.796   775.398  kept
m_axis_tdata[178]  north  M5     74.892   775.398  74.892   775.398  kept
m_axis_tdata[177]  north  M5     74.988   775.398  74.988   775.398  kept
m_axis_tdata[176]  north  M5     75.084   775.398  75.084   775.398  kept
m_axis_tdata[175]  north  M5     75.180   775.398  75.180   775.398  kept
m_axis_tdata[174]  north  M5     75.276   775.398  75.276   775.398  kept
m_axis_tdata[173]  north  M5     75.372   775.398  75.372   775.398  kept
m_axis_tdata[172]  north  M5     75.468   775.398  75.468   775.398  kept
m_axis_tdata[171]  north  M5     75.564   775.398  75.564   775.398  kept
m_axis_tdata[170]  north  M5     75.660   775.398  75.660   775.398  kept
m_axis_tdata[169]  north  M5     75.756   775.398  75.756   775.398  kept
m_axis_tdata[168]  north  M5     75.852   775.398  75.852   775.398  kept
m_axis_tdata[167]  north  M5     75.948   775.398  75.948   775.398  kept
m_axis_tdata[166]  north  M5     76.044   775.398  76.044   775.398  kept
m_axis_tdata[165]  north  M5     76.140   775.398  76.140   775.398  kept
m_axis_tdata[164]  north  M5     76.236   775.398  76.236   775.398  kept
m_axis_tdata[163]  north  M5     76.332   775.398  76.332   775.398  kept
m_axis_tdata[162]  north  M5     76.428   775.398  76.428   775.398  kept
m_axis_tdata[161]  north  M5     76.524   775.398  76.524   775.398  kept
m_axis_tdata[160]  north  M5     76.620   775.398  76.620   775.398  kept
m_axis_tdata[159]  north  M5     76.716   775.398  76.716   775.398  kept
m_axis_tdata[158]  north  M5     76.812   775.398  76.812   775.398  kept
m_axis_tdata[157]  north  M5     76.908   775.398  76.908   775.398  kept
m_axis_tdata[156]  north  M5     77.004   775.398  77.004   775.398  kept
m_axis_tdata[155]  north  M5     77.100   775.398  77.100   775.398  kept
m_axis_tdata[154]  north  M5     77.196   775.398  77.196   775.398  kept
m_axis_tdata[153]  north  M5     77.292   775.398  77.292   775.398  kept
m_axis_tdata[152]  north  M5     77.388   775.398  77.388   775.398  kept
m_axis_tdata[151]  north  M5     77.484   775.398  77.484   775.398  kept
m_axis_tdata[150]  north  M5     77.580   775.398  77.580   775.398  kept
m_axis_tdata[149]  north  M5     77.676   775.398  77.676   775.398  kept
m_axis_tdata[148]  north  M5     77.772   775.398  77.772   775.398  kept
m_axis_tdata[147]  north  M5     77.868   775.398  77.868   775.398  kept
m_axis_tdata[146]  north  M5     77.964   775.398  77.964   775.398  kept
m_axis_tdata[145]  north  M5     78.060   775.398  78.060   775.398  kept
m_axis_tdata[144]  north  M5     78.156   775.398  78.156   775.398  kept
m_axis_tdata[143]  north  M5     78.252   775.398  78.252   775.398  kept
m_axis_tdata[142]  north  M5     78.348   775.398  78.348   775.398  kept
m_axis_tdata[141]  north  M5     78.444   775.398  78.444   775.398  kept
m_axis_tdata[140]  north  M5     78.540   775.398  78.540   775.398  kept
m_axis_tdata[139]  north  M5     78.636   775.398  78.636   775.398  kept
m_axis_tdata[138]  north  M5     78.732   775.398  78.732   775.398  kept
m_axis_tdata[137]  north  M5     78.828   775.398  78.828   775.398  kept
m_axis_tdata[136]  north  M5     78.924   775.398  78.924   775.398  kept
m_axis_tdata[135]  north  M5     79.020   775.398  79.020   775.398  kept
m_axis_tdata[134]  north  M5     79.116   775.398  79.116   775.398  kept
m_axis_tdata[133]  north  M5     79.212   775.398  79.212   775.398  kept
m_axis_tdata[132]  north  M5     79.308   775.398  79.308   775.398  kept
m_axis_tdata[131]  north  M5     79.404   775.398  79.404   775.398  kept
m_axis_tdata[130]  north  M5     79.500   775.398  79.500   775.398  kept
m_axis_tdata[129]  north  M5     79.596   775.398  79.596   775.398  kept
m_axis_tdata[128]  north  M5     79.692   775.398  79.692   775.398  kept
m_axis_tkeep[31]   north  M5     97.740   775.398  97.740   775.398  kept
m_axis_tkeep[30]   north  M5     97.836   775.398  97.836   775.398  kept
m_axis_tkeep[29]   north  M5     97.932   775.398  97.932   775.398  kept
m_axis_tkeep[28]   north  M5     98.028   775.398  98.028   775.398  kept
m_axis_tkeep[27]   north  M5     98.124   775.398  98.124   775.398  kept
m_axis_tkeep[26]   north  M5     98.220   775.398  98.220   775.398  kept
m_axis_tkeep[25]   north  M5     98.316   775.398  98.316   775.398  kept
m_axis_tkeep[24]   north  M5     98.412   775.398  98.412   775.398  kept
m_axis_tdata[255]  north  M5     98.508   775.398  98.508   775.398  kept
m_axis_tdata[254]  north  M5     98.604   775.398  98.604   775.398  kept
m_axis_tdata[253]  north  M5     98.700   775.398  98.700   775.398  kept
m_axis_tdata[252]  north  M5     98.796   775.398  98.796   775.398  kept
m_axis_tdata[251]  north  M5     98.892   775.398  98.892   775.398  kept
m_axis_tdata[250]  north  M5     98.988   775.398  98.988   775.398  kept
m_axis_tdata[249]  north  M5     99.084   775.398  99.084   775.398  kept
m_axis_tdata[248]  north  M5     99.180   775.398  99.180   775.398  kept
m_axis_tdata[247]  north  M5     99.276   775.398  99.276   775.398  kept
m_axis_tdata[246]  north  M5     99.372   775.398  99.372   775.398  kept
m_axis_tdata[245]  north  M5     99.468   775.398  99.468   775.398  kept
m_axis_tdata[244]  north  M5     99.564   775.398  99.564   775.398  kept
m_axis_tdata[243]  north  M5     99.660   775.398  99.660   775.398  kept
m_axis_tdata[242]  north  M5     99.756   775.398  99.756   775.398  kept
m_axis_tdata[241]  north  M5     99.852   775.398  99.852   775.398  kept
m_axis_tdata[240]  north  M5     99.948   775.398  99.948   775.398  kept
m_axis_tdata[239]  north  M5     100.044  775.398  100.044  775.398  kept
m_axis_tdata[238]  north  M5     100.140  775.398  100.140  775.398  kept
m_axis_tdata[237]  north  M5     100.236  775.398  100.236  775.398  kept
m_axis_tdata[236]  north  M5     100.332  775.398  100.332  775.398  kept
m_axis_tdata[235]  north  M5     100.428  775.398  100.428  775.398  kept
m_axis_tdata[234]  north  M5     100.524  775.398  100.524  775.398  kept
m_axis_tdata[233]  north  M5     100.620  775.398  100.620  775.398  kept
m_axis_tdata[232]  north  M5     100.716  775.398  100.716  775.398  kept
m_axis_tdata[231]  north  M5     100.812  775.398  100.812  775.398  kept
m_axis_tdata[230]  north  M5     100.908  775.398  100.908  775.398  kept
m_axis_tdata[229]  north  M5     101.004  775.398  101.004  775.398  kept
m_axis_tdata[228]  north  M5     101.100  775.398  101.100  775.398  kept
m_axis_tdata[227]  north  M5     101.196  775.398  101.196  775.398  kept
m_axis_tdata[226]  north  M5     101.292  775.398  101.292  775.398  kept
m_axis_tdata[225]  north  M5     101.388  775.398  101.388  775.398  kept
m_axis_tdata[224]  north  M5     101.484  775.398  101.484  775.398  kept
m_axis_tdata[223]  north  M5     101.580  775.398  101.580  775.398  kept
m_axis_tdata[222]  north  M5     101.676  775.398  101.676  775.398  kept
m_axis_tdata[221]  north  M5     101.772  775.398  101.772  775.398  kept
m_axis_tdata[220]  north  M5     101.868  775.398  101.868  775.398  kept
m_axis_tdata[219]  north  M5     101.964  775.398  101.964  775.398  kept
m_axis_tdata[218]  north  M5     102.060  775.398  102.060  775.398  kept
m_axis_tdata[217]  north  M5     102.156  775.398  102.156  775.398  kept
m_axis_tdata[216]  north  M5     102.252  775.398  102.252  775.398  kept
m_axis_tdata[215]  north  M5     102.348  775.398  102.348  775.398  kept
m_axis_tdata[214]  north  M5     102.444  775.398  102.444  775.398  kept
m_axis_tdata[213]  north  M5     102.540  775.398  102.540  775.398  kept
m_axis_tdata[212]  north  M5     102.636  775.398  102.636  775.398  kept
m_axis_tdata[211]  north  M5     102.732  775.398  102.732  775.398  kept
m_axis_tdata[210]  north  M5     102.828  775.398  102.828  775.398  kept
m_axis_tdata[209]  north  M5     102.924  775.398  102.924  775.398  kept
m_axis_tdata[208]  north  M5     103.020  775.398  103.020  775.398  kept
m_axis_tdata[207]  north  M5     103.116  775.398  103.116  775.398  kept
m_axis_tdata[206]  north  M5     103.212  775.398  103.212  775.398  kept
m_axis_tdata[205]  north  M5     103.308  775.398  103.308  775.398  kept
m_axis_tdata[192]  north  M5     103.404  775.398  103.404  775.398  kept
m_axis_tdata[193]  north  M5     103.500  775.398  103.500  775.398  kept
m_axis_tdata[194]  north  M5     103.596  775.398  103.596  775.398  kept
m_axis_tdata[195]  north  M5     103.692  775.398  103.692  775.398  kept
m_axis_tdata[196]  north  M5     103.788  775.398  103.788  775.398  kept
m_axis_tdata[197]  north  M5     103.884  775.398  103.884  775.398  kept
m_axis_tdata[198]  north  M5     103.980  775.398  103.980  775.398  kept
m_axis_tdata[199]  north  M5     104.076  775.398  104.076  775.398  kept
m_axis_tdata[200]  north  M5     104.172  775.398  104.172  775.398  kept
m_axis_tdata[201]  north  M5     104.268  775.398  104.268  775.398  kept
m_axis_tdata[202]  north  M5     104.364  775.398  104.364  775.398  kept
m_axis_tdata[203]  north  M5     104.460  775.398  104.460  775.398  kept
m_axis_tdata[204]  north  M5     104.556  775.398  104.556  775.398  kept
m_axis_tlast       north  M5     104.652  775.398  104.652  775.398  kept
m_axis_tvalid      north  M5     104.748  775.398  104.748  775.398  kept
m_axis_tready      north  M5     104.844  775.398  104.844  775.398  kept
m_axis_tdata[258]  north  M5     112.140  775.398  112.140  775.398  kept
m_axis_tdata[263]  north  M5     112.236  775.398  112.236  775.398  kept
m_axis_tdata[259]  north  M5     112.332  775.398  112.332  775.398  kept
m_axis_tdata[256]  north  M5     112.428  775.398  112.428  775.398  kept
m_axis_tdata[257]  north  M5     112.524  775.398  112.524  775.398  kept
m_axis_tdata[260]  north  M5     112.620  775.398  112.620  775.398  kept
m_axis_tdata[261]  north  M5     112.716  775.398  112.716  775.398  kept
m_axis_tdata[262]  north  M5     112.812  775.398  112.812  775.398  kept
m_axis_tdata[264]  north  M5     112.908  775.398  112.908  775.398  kept
m_axis_tdata[265]  north  M5     113.004  775.398  113.004  775.398  kept
m_axis_tdata[266]  north  M5     113.100  775.398  113.100  775.398  kept
m_axis_tdata[267]  north  M5     113.196  775.398  113.196  775.398  kept
m_axis_tdata[268]  north  M5     113.292  775.398  113.292  775.398  kept
m_axis_tdata[269]  north  M5     113.388  775.398  113.388  775.398  kept
m_axis_tdata[270]  north  M5     113.484  775.398  113.484  775.398  kept
m_axis_tdata[271]  north  M5     113.580  775.398  113.580  775.398  kept
m_axis_tdata[272]  north  M5     113.676  775.398  113.676  775.398  kept
m_axis_tdata[273]  north  M5     113.772  775.398  113.772  775.398  kept
m_axis_tdata[274]  north  M5     113.868  775.398  113.868  775.398  kept
m_axis_tdata[275]  north  M5     113.964  775.398  113.964  775.398  kept
m_axis_tdata[276]  north  M5     114.060  775.398  114.060  775.398  kept
m_axis_tdata[277]  north  M5     114.156  775.398  114.156  775.398  kept
m_axis_tdata[278]  north  M5     114.252  775.398  114.252  775.398  kept
m_axis_tdata[279]  north  M5     114.348  775.398  114.348  775.398  kept
m_axis_tdata[280]  north  M5     114.444  775.398  114.444  775.398  kept
m_axis_tdata[281]  north  M5     114.540  775.398  114.540  775.398  kept
m_axis_tdata[282]  north  M5     114.636  775.398  114.636  775.398  kept
m_axis_tdata[283]  north  M5     114.732  775.398  114.732  775.398  kept
m_axis_tdata[284]  north  M5     114.828  775.398  114.828  775.398  kept
m_axis_tdata[285]  north  M5     114.924  775.398  114.924  775.398  kept
m_axis_tdata[286]  north  M5     115.020  775.398  115.020  775.398  kept
m_axis_tdata[287]  north  M5     115.116  775.398  115.116  775.398  kept
m_axis_tdata[288]  north  M5     115.212  775.398  115.212  775.398  kept
m_axis_tdata[289]  north  M5     115.308  775.398  115.308  775.398  kept
m_axis_tdata[290]  north  M5     115.404  775.398  115.404  775.398  kept
m_axis_tdata[291]  north  M5     115.500  775.398  115.500  775.398  kept
m_axis_tdata[292]  north  M5     115.596  775.398  115.596  775.398  kept
m_axis_tdata[293]  north  M5     115.692  775.398  115.692  775.398  kept
m_axis_tdata[294]  north  M5     115.788  775.398  115.788  775.398  kept
m_axis_tdata[295]  north  M5     115.884  775.398  115.884  775.398  kept
m_axis_tdata[296]  north  M5     115.980  775.398  115.980  775.398  kept
m_axis_tdata[297]  north  M5     116.076  775.398  116.076  775.398  kept
m_axis_tdata[298]  north  M5     116.172  775.398  116.172  775.398  kept
m_axis_tdata[299]  north  M5     116.268  775.398  116.268  775.398  kept
m_axis_tdata[300]  north  M5     116.364  775.398  116.364  775.398  kept
m_axis_tdata[301]  north  M5     116.460  775.398  116.460  775.398  kept
m_axis_tdata[302]  north  M5     116.556  775.398  116.556  775.398  kept
m_axis_tdata[303]  north  M5     116.652  775.398  116.652  775.398  kept
m_axis_tdata[304]  north  M5     116.748  775.398  116.748  775.398  kept
m_axis_tdata[305]  north  M5     116.844  775.398  116.844  775.398  kept
m_axis_tdata[306]  north  M5     116.940  775.398  116.940  775.398  kept
m_axis_tdata[307]  north  M5     117.036  775.398  117.036  775.398  kept
m_axis_tdata[308]  north  M5     117.132  775.398  117.132  775.398  kept
m_axis_tdata[309]  north  M5     117.228  775.398  117.228  775.398  kept
m_axis_tdata[310]  north  M5     117.324  775.398  117.324  775.398  kept
m_axis_tdata[311]  north  M5     117.420  775.398  117.420  775.398  kept
m_axis_tdata[312]  north  M5     117.516  775.398  117.516  775.398  kept
m_axis_tdata[313]  north  M5     117.612  775.398  117.612  775.398  kept
m_axis_tdata[314]  north  M5     117.708  775.398  117.708  775.398  kept
m_axis_tdata[315]  north  M5     117.804  775.398  117.804  775.398  kept
m_axis_tdata[316]  north  M5     117.900  775.398  117.900  775.398  kept
m_axis_tdata[317]  north  M5     117.996  775.398  117.996  775.398  kept
m_axis_tdata[318]  north  M5     118.092  775.398  118.092  775.398  kept
m_axis_tdata[319]  north  M5     118.188  775.398  118.188  775.398  kept
m_axis_tkeep[32]   north  M5     118.284  775.398  118.284  775.398  kept
m_axis_tkeep[33]   north  M5     118.380  775.398  118.380  775.398  kept
m_axis_tkeep[34]   north  M5     118.476  775.398  118.476  775.398  kept
m_axis_tkeep[35]   north  M5     118.572  775.398  118.572  775.398  kept
m_axis_tkeep[36]   north  M5     118.668  775.398  118.668  775.398  kept
m_axis_tkeep[37]   north  M5     118.764  775.398  118.764  775.398  kept
m_axis_tkeep[38]   north  M5     118.860  775.398  118.860  775.398  kept
m_axis_tkeep[39]   north  M5     118.956  775.398  118.956  775.398  kept
m_axis_tdata[320]  north  M5     137.100  775.398  137.100  775.398  kept
m_axis_tdata[321]  north  M5     137.196  775.398  137.196  775.398  kept
m_axis_tdata[322]  north  M5     137.292  775.398  137.292  775.398  kept
m_axis_tdata[324]  north  M5     137.388  775.398  137.388  775.398  kept
m_axis_tdata[325]  north  M5     137.484  775.398  137.484  775.398  kept
m_axis_tdata[326]  north  M5     137.580  775.398  137.580  775.398  kept
m_axis_tdata[327]  north  M5     137.676  775.398  137.676  775.398  kept
m_axis_tdata[328]  north  M5     137.772  775.398  137.772  775.398  kept
m_axis_tdata[329]  north  M5     137.868  775.398  137.868  775.398  kept
m_axis_tdata[330]  north  M5     137.964  775.398  137.964  775.398  kept
m_axis_tdata[331]  north  M5     138.060  775.398  138.060  775.398  kept
m_axis_tdata[332]  north  M5     138.156  775.398  138.156  775.398  kept
m_axis_tdata[333]  north  M5     138.252  775.398  138.252  775.398  kept
m_axis_tdata[334]  north  M5     138.348  775.398  138.348  775.398  kept
m_axis_tdata[335]  north  M5     138.444  775.398  138.444  775.398  kept
m_axis_tdata[336]  north  M5     138.540  775.398  138.540  775.398  kept
m_axis_tdata[337]  north  M5     138.636  775.398  138.636  775.398  kept
m_axis_tdata[338]  north  M5     138.732  775.398  138.732  775.398  kept
m_axis_tdata[339]  north  M5     138.828  775.398  138.828  775.398  kept
m_axis_tdata[340]  north  M5     138.924  775.398  138.924  775.398  kept
m_axis_tdata[341]  north  M5     139.020  775.398  139.020  775.398  kept
m_axis_tdata[342]  north  M5     139.116  775.398  139.116  775.398  kept
m_axis_tdata[343]  north  M5     139.212  775.398  139.212  775.398  kept
m_axis_tdata[344]  north  M5     139.308  775.398  139.308  775.398  kept
m_axis_tdata[345]  north  M5     139.404  775.398  139.404  775.398  kept
m_axis_tdata[346]  north  M5     139.500  775.398  139.500  775.398  kept
m_axis_tdata[348]  north  M5     139.596  775.398  139.596  775.398  kept
m_axis_tdata[349]  north  M5     139.692  775.398  139.692  775.398  kept
m_axis_tdata[350]  north  M5     139.788  775.398  139.788  775.398  kept
m_axis_tdata[351]  north  M5     139.884  775.398  139.884  775.398  kept
m_axis_tdata[352]  north  M5     139.980  775.398  139.980  775.398  kept
m_axis_tdata[353]  north  M5     140.076  775.398  140.076  775.398  kept
m_axis_tdata[354]  north  M5     140.172  775.398  140.172  775.398  kept
m_axis_tdata[356]  north  M5     140.268  775.398  140.268  775.398  kept
m_axis_tdata[357]  north  M5     140.364  775.398  140.364  775.398  kept
m_axis_tdata[358]  north  M5     140.460  775.398  140.460  775.398  kept
m_axis_tdata[363]  north  M5     140.556  775.398  140.556  775.398  kept
m_axis_tdata[367]  north  M5     140.652  775.398  140.652  775.398  kept
m_axis_tdata[368]  north  M5     140.748  775.398  140.748  775.398  kept
m_axis_tdata[369]  north  M5     140.844  775.398  140.844  775.398  kept
m_axis_tdata[370]  north  M5     140.940  775.398  140.940  775.398  kept
m_axis_tdata[371]  north  M5     141.036  775.398  141.036  775.398  kept
m_axis_tdata[372]  north  M5     141.132  775.398  141.132  775.398  kept
m_axis_tdata[373]  north  M5     141.228  775.398  141.228  775.398  kept
m_axis_tdata[374]  north  M5     141.324  775.398  141.324  775.398  kept
m_axis_tdata[375]  north  M5     141.420  775.398  141.420  775.398  kept
m_axis_tdata[378]  north  M5     141.516  775.398  141.516  775.398  kept
m_axis_tdata[379]  north  M5     141.612  775.398  141.612  775.398  kept
m_axis_tdata[381]  north  M5     141.708  775.398  141.708  775.398  kept
m_axis_tdata[382]  north  M5     141.804  775.398  141.804  775.398  kept
m_axis_tkeep[40]   north  M5     141.900  775.398  141.900  775.398  kept
m_axis_tkeep[41]   north  M5     141.996  775.398  141.996  775.398  kept
m_axis_tkeep[42]   north  M5     142.092  775.398  142.092  775.398  kept
m_axis_tkeep[43]   north  M5     142.188  775.398  142.188  775.398  kept
m_axis_tdata[383]  north  M5     142.284  775.398  142.284  775.398  kept
m_axis_tkeep[44]   north  M5     142.380  775.398  142.380  775.398  kept
m_axis_tkeep[45]   north  M5     142.476  775.398  142.476  775.398  kept
m_axis_tkeep[46]   north  M5     142.572  775.398  142.572  775.398  kept
m_axis_tdata[362]  north  M5     142.668  775.398  142.668  775.398  kept
m_axis_tkeep[47]   north  M5     142.764  775.398  142.764  775.398  kept
m_axis_tdata[359]  north  M5     143.820  775.398  143.820  775.398  kept
m_axis_tdata[377]  north  M5     144.204  775.398  144.204  775.398  kept
m_axis_tdata[361]  north  M5     147.468  775.398  147.468  775.398  kept
m_axis_tdata[360]  north  M5     149.580  775.398  149.580  775.398  kept
m_axis_tdata[323]  north  M5     149.772  775.398  149.772  775.398  kept
m_axis_tdata[364]  north  M5     153.036  775.398  153.036  775.398  kept
m_axis_tdata[366]  north  M5     153.900  775.398  153.900  775.398  kept
m_axis_tdata[376]  north  M5     154.860  775.398  154.860  775.398  kept
m_axis_tdata[365]  north  M5     155.820  775.398  155.820  775.398  kept
m_axis_tdata[347]  north  M5     155.916  775.398  155.916  775.398  kept
m_axis_tdata[355]  north  M5     158.604  775.398  158.604  775.398  kept
m_axis_tdata[380]  north  M5     161.004  775.398  161.004  775.398  kept
m_axis_tdata[419]  north  M5     168.684  775.398  168.684  775.398  kept
m_axis_tdata[386]  north  M5     168.972  775.398  168.972  775.398  kept
m_axis_tkeep[51]   north  M5     172.044  775.398  172.044  775.398  kept
m_axis_tdata[388]  north  M5     172.140  775.398  172.140  775.398  kept
m_axis_tdata[407]  north  M5     172.428  775.398  172.428  775.398  kept
m_axis_tkeep[52]   north  M5     172.716  775.398  172.716  775.398  kept
m_axis_tdata[421]  north  M5     174.348  775.398  174.348  775.398  kept
m_axis_tkeep[55]   north  M5     175.404  775.398  175.404  775.398  kept
m_axis_tdata[410]  north  M5     177.708  775.398  177.708  775.398  kept
m_axis_tkeep[48]   north  M5     178.572  775.398  178.572  775.398  kept
m_axis_tdata[385]  north  M5     180.780  775.398  180.780  775.398  kept
m_axis_tkeep[54]   north  M5     181.068  775.398  181.068  775.398  kept
m_axis_tkeep[53]   north  M5     181.164  775.398  181.164  775.398  kept
m_axis_tkeep[50]   north  M5     181.260  775.398  181.260  775.398  kept
m_axis_tkeep[49]   north  M5     181.356  775.398  181.356  775.398  kept
m_axis_tdata[447]  north  M5     181.452  775.398  181.452  775.398  kept
m_axis_tdata[446]  north  M5     181.548  775.398  181.548  775.398  kept
m_axis_tdata[445]  north  M5     181.644  775.398  181.644  775.398  kept
m_axis_tdata[444]  north  M5     181.740  775.398  181.740  775.398  kept
m_axis_tdata[443]  north  M5     181.836  775.398  181.836  775.398  kept
m_axis_tdata[442]  north  M5     181.932  775.398  181.932  775.398  kept
m_axis_tdata[441]  north  M5     182.028  775.398  182.028  775.398  kept
m_axis_tdata[440]  north  M5     182.124  775.398  182.124  775.398  kept
m_axis_tdata[439]  north  M5     182.220  775.398  182.220  775.398  kept
m_axis_tdata[438]  north  M5     182.316  775.398  182.316  775.398  kept
m_axis_tdata[437]  north  M5     182.412  775.398  182.412  775.398  kept
m_axis_tdata[436]  north  M5     182.508  775.398  182.508  775.398  kept
m_axis_tdata[435]  north  M5     182.604  775.398  182.604  775.398  kept
m_axis_tdata[434]  north  M5     182.700  775.398  182.700  775.398  kept
m_axis_tdata[433]  north  M5     182.796  775.398  182.796  775.398  kept
m_axis_tdata[432]  north  M5     182.892  775.398  182.892  775.398  kept
m_axis_tdata[431]  north  M5     182.988  775.398  182.988  775.398  kept
m_axis_tdata[430]  north  M5     183.084  775.398  183.084  775.398  kept
m_axis_tdata[429]  north  M5     183.180  775.398  183.180  775.398  kept
m_axis_tdata[428]  north  M5     183.276  775.398  183.276  775.398  kept
m_axis_tdata[427]  north  M5     183.372  775.398  183.372  775.398  kept
m_axis_tdata[426]  north  M5     183.468  775.398  183.468  775.398  kept
m_axis_tdata[425]  north  M5     183.564  775.398  183.564  775.398  kept
m_axis_tdata[424]  north  M5     183.660  775.398  183.660  775.398  kept
m_axis_tdata[423]  north  M5     183.756  775.398  183.756  775.398  kept
m_axis_tdata[422]  north  M5     183.852  775.398  183.852  775.398  kept
m_axis_tdata[420]  north  M5     183.948  775.398  183.948  775.398  kept
m_axis_tdata[418]  north  M5     184.044  775.398  184.044  775.398  kept
m_axis_tdata[417]  north  M5     184.140  775.398  184.140  775.398  kept
m_axis_tdata[416]  north  M5     184.236  775.398  184.236  775.398  kept
m_axis_tdata[415]  north  M5     184.332  775.398  184.332  775.398  kept
m_axis_tdata[414]  north  M5     184.428  775.398  184.428  775.398  kept
m_axis_tdata[413]  north  M5     184.524  775.398  184.524  775.398  kept
m_axis_tdata[412]  north  M5     184.620  775.398  184.620  775.398  kept
m_axis_tdata[411]  north  M5     184.716  775.398  184.716  775.398  kept
m_axis_tdata[409]  north  M5     184.812  775.398  184.812  775.398  kept
m_axis_tdata[408]  north  M5     184.908  775.398  184.908  775.398  kept
m_axis_tdata[406]  north  M5     185.004  775.398  185.004  775.398  kept
m_axis_tdata[405]  north  M5     185.100  775.398  185.100  775.398  kept
m_axis_tdata[404]  north  M5     185.196  775.398  185.196  775.398  kept
m_axis_tdata[403]  north  M5     185.292  775.398  185.292  775.398  kept
m_axis_tdata[402]  north  M5     185.388  775.398  185.388  775.398  kept
m_axis_tdata[401]  north  M5     185.484  775.398  185.484  775.398  kept
m_axis_tdata[400]  north  M5     185.580  775.398  185.580  775.398  kept
m_axis_tdata[399]  north  M5     185.676  775.398  185.676  775.398  kept
m_axis_tdata[398]  north  M5     185.772  775.398  185.772  775.398  kept
m_axis_tdata[397]  north  M5     185.868  775.398  185.868  775.398  kept
m_axis_tdata[396]  north  M5     185.964  775.398  185.964  775.398  kept
m_axis_tdata[395]  north  M5     186.060  775.398  186.060  775.398  kept
m_axis_tdata[394]  north  M5     186.156  775.398  186.156  775.398  kept
m_axis_tdata[393]  north  M5     186.252  775.398  186.252  775.398  kept
m_axis_tdata[392]  north  M5     186.348  775.398  186.348  775.398  kept
m_axis_tdata[391]  north  M5     186.444  775.398  186.444  775.398  kept
m_axis_tdata[390]  north  M5     186.540  775.398  186.540  775.398  kept
m_axis_tdata[389]  north  M5     186.636  775.398  186.636  775.398  kept
m_axis_tdata[387]  north  M5     186.732  775.398  186.732  775.398  kept
m_axis_tdata[384]  north  M5     186.828  775.398  186.828  775.398  kept
m_axis_tkeep[63]   north  M5     204.876  775.398  204.876  775.398  kept
m_axis_tkeep[62]   north  M5     204.972  775.398  204.972  775.398  kept
m_axis_tkeep[61]   north  M5     205.068  775.398  205.068  775.398  kept
m_axis_tkeep[60]   north  M5     205.164  775.398  205.164  775.398  kept
m_axis_tkeep[59]   north  M5     205.260  775.398  205.260  775.398  kept
m_axis_tkeep[58]   north  M5     205.356  775.398  205.356  775.398  kept
m_axis_tkeep[57]   north  M5     205.452  775.398  205.452  775.398  kept
m_axis_tkeep[56]   north  M5     205.548  775.398  205.548  775.398  kept
m_axis_tdata[511]  north  M5     205.644  775.398  205.644  775.398  kept
m_axis_tdata[510]  north  M5     205.740  775.398  205.740  775.398  kept
m_axis_tdata[509]  north  M5     205.836  775.398  205.836  775.398  kept
m_axis_tdata[508]  north  M5     205.932  775.398  205.932  775.398  kept
m_axis_tdata[507]  north  M5     206.028  775.398  206.028  775.398  kept
m_axis_tdata[506]  north  M5     206.124  775.398  206.124  775.398  kept
m_axis_tdata[505]  north  M5     206.220  775.398  206.220  775.398  kept
m_axis_tdata[504]  north  M5     206.316  775.398  206.316  775.398  kept
m_axis_tdata[503]  north  M5     206.412  775.398  206.412  775.398  kept
m_axis_tdata[502]  north  M5     206.508  775.398  206.508  775.398  kept
m_axis_tdata[501]  north  M5     206.604  775.398  206.604  775.398  kept
m_axis_tdata[500]  north  M5     206.700  775.398  206.700  775.398  kept
m_axis_tdata[499]  north  M5     206.796  775.398  206.796  775.398  kept
m_axis_tdata[498]  north  M5     206.892  775.398  206.892  775.398  kept
m_axis_tdata[497]  north  M5     206.988  775.398  206.988  775.398  kept
m_axis_tdata[496]  north  M5     207.084  775.398  207.084  775.398  kept
m_axis_tdata[495]  north  M5     207.180  775.398  207.180  775.398  kept
m_axis_tdata[494]  north  M5     207.276  775.398  207.276  775.398  kept
m_axis_tdata[493]  north  M5     207.372  775.398  207.372  775.398  kept
m_axis_tdata[492]  north  M5     207.468  775.398  207.468  775.398  kept
m_axis_tdata[491]  north  M5     207.564  775.398  207.564  775.398  kept
m_axis_tdata[490]  north  M5     207.660  775.398  207.660  775.398  kept
m_axis_tdata[489]  north  M5     207.756  775.398  207.756  775.398  kept
m_axis_tdata[488]  north  M5     207.852  775.398  207.852  775.398  kept
m_axis_tdata[487]  north  M5     207.948  775.398  207.948  775.398  kept
m_axis_tdata[486]  north  M5     208.044  775.398  208.044  775.398  kept
m_axis_tdata[485]  north  M5     208.140  775.398  208.140  775.398  kept
m_axis_tdata[484]  north  M5     208.236  775.398  208.236  775.398  kept
m_axis_tdata[483]  north  M5     208.332  775.398  208.332  775.398  kept
m_axis_tdata[482]  north  M5     208.428  775.398  208.428  775.398  kept
m_axis_tdata[481]  north  M5     208.524  775.398  208.524  775.398  kept
m_axis_tdata[480]  north  M5     208.620  775.398  208.620  775.398  kept
m_axis_tdata[479]  north  M5     208.716  775.398  208.716  775.398  kept
m_axis_tdata[478]  north  M5     208.812  775.398  208.812  775.398  kept
m_axis_tdata[477]  north  M5     208.908  775.398  208.908  775.398  kept
m_axis_tdata[476]  north  M5     209.004  775.398  209.004  775.398  kept
m_axis_tdata[475]  north  M5     209.100  775.398  209.100  775.398  kept
m_axis_tdata[474]  north  M5     209.196  775.398  209.196  775.398  kept
m_axis_tdata[473]  north  M5     209.292  775.398  209.292  775.398  kept
m_axis_tdata[472]  north  M5     209.388  775.398  209.388  775.398  kept
m_axis_tdata[471]  north  M5     209.484  775.398  209.484  775.398  kept
m_axis_tdata[470]  north  M5     209.580  775.398  209.580  775.398  kept
m_axis_tdata[469]  north  M5     209.676  775.398  209.676  775.398  kept
m_axis_tdata[468]  north  M5     209.772  775.398  209.772  775.398  kept
m_axis_tdata[467]  north  M5     209.868  775.398  209.868  775.398  kept
m_axis_tdata[466]  north  M5     209.964  775.398  209.964  775.398  kept
m_axis_tdata[465]  north  M5     210.060  775.398  210.060  775.398  kept
m_axis_tdata[464]  north  M5     210.156  775.398  210.156  775.398  kept
m_axis_tdata[463]  north  M5     210.252  775.398  210.252  775.398  kept
m_axis_tdata[462]  north  M5     210.348  775.398  210.348  775.398  kept
m_axis_tdata[461]  north  M5     210.444  775.398  210.444  775.398  kept
m_axis_tdata[460]  north  M5     210.540  775.398  210.540  775.398  kept
m_axis_tdata[459]  north  M5     210.636  775.398  210.636  775.398  kept
m_axis_tdata[458]  north  M5     210.732  775.398  210.732  775.398  kept
m_axis_tdata[457]  north  M5     210.828  775.398  210.828  775.398  kept
m_axis_tdata[456]  north  M5     210.924  775.398  210.924  775.398  kept
m_axis_tdata[455]  north  M5     211.020  775.398  211.020  775.398  kept
m_axis_tdata[454]  north  M5     211.116  775.398  211.116  775.398  kept
m_axis_tdata[453]  north  M5     211.212  775.398  211.212  775.398  kept
m_axis_tdata[452]  north  M5     211.308  775.398  211.308  775.398  kept
m_axis_tdata[451]  north  M5     211.404  775.398  211.404  775.398  kept
m_axis_tdata[450]  north  M5     211.500  775.398  211.500  775.398  kept
m_axis_tdata[449]  north  M5     211.596  775.398  211.596  775.398  kept
m_axis_tdata[448]  north  M5     211.692  775.398  211.692  775.398  kept
s_axis_tready      east   M4     249.114  261.420  224.166  261.420  kept
s_axis_tvalid      east   M4     249.114  262.860  224.166  262.860  kept
s_axis_tlast       east   M4     249.114  264.012  224.166  264.012  kept
s_axis_tdata[154]  east   M4     249.114  264.204  224.166  264.204  kept
s_axis_tdata[155]  east   M4     249.114  264.396  224.166  264.396  kept
s_axis_tdata[150]  east   M4     249.114  265.356  224.166  265.356  kept
s_axis_tdata[130]  east   M4     249.114  266.604  224.166  266.604  kept
s_axis_tdata[148]  east   M4     249.114  266.796  224.166  266.796  kept
s_axis_tdata[128]  east   M4     249.114  267.084  224.166  267.084  kept
s_axis_tdata[220]  east   M4     249.114  267.180  224.166  267.180  kept
s_axis_tdata[218]  east   M4     249.114  267.276  224.166  267.276  kept
s_axis_tdata[219]  east   M4     249.114  267.372  224.166  267.372  kept
s_axis_tdata[397]  east   M4     249.114  267.468  224.166  267.468  kept
s_axis_tdata[204]  east   M4     249.114  267.564  224.166  267.564  kept
s_axis_tdata[159]  east   M4     249.114  267.660  224.166  267.660  kept
s_axis_tdata[409]  east   M4     249.114  267.756  224.166  267.756  kept
s_axis_tdata[138]  east   M4     249.114  267.852  224.166  267.852  kept
s_axis_tdata[384]  east   M4     249.114  267.948  224.166  267.948  kept
s_axis_tdata[156]  east   M4     249.114  268.044  224.166  268.044  kept
s_axis_tdata[214]  east   M4     249.114  268.140  224.166  268.140  kept
s_axis_tdata[396]  east   M4     249.114  268.236  224.166  268.236  kept
s_axis_tdata[216]  east   M4     249.114  268.332  224.166  268.332  kept
s_axis_tdata[139]  east   M4     249.114  268.428  224.166  268.428  kept
s_axis_tdata[66]   east   M4     249.114  268.524  224.166  268.524  kept
s_axis_tdata[72]   east   M4     249.114  268.620  224.166  268.620  kept
s_axis_tdata[132]  east   M4     249.114  268.716  224.166  268.716  kept
s_axis_tdata[404]  east   M4     249.114  268.812  224.166  268.812  kept
s_axis_tdata[203]  east   M4     249.114  268.908  224.166  268.908  kept
s_axis_tdata[153]  east   M4     249.114  269.004  224.166  269.004  kept
s_axis_tdata[87]   east   M4     249.114  269.100  224.166  269.100  kept
s_axis_tdata[131]  east   M4     249.114  269.196  224.166  269.196  kept
s_axis_tdata[69]   east   M4     249.114  269.292  224.166  269.292  kept
s_axis_tdata[405]  east   M4     249.114  269.388  224.166  269.388  kept
s_axis_tdata[217]  east   M4     249.114  269.484  224.166  269.484  kept
s_axis_tdata[68]   east   M4     249.114  269.580  224.166  269.580  kept
s_axis_tdata[76]   east   M4     249.114  269.676  224.166  269.676  kept
s_axis_tdata[67]   east   M4     249.114  269.772  224.166  269.772  kept
s_axis_tdata[410]  east   M4     249.114  269.868  224.166  269.868  kept
s_axis_tdata[195]  east   M4     249.114  269.964  224.166  269.964  kept
s_axis_tdata[90]   east   M4     249.114  270.060  224.166  270.060  kept
s_axis_tdata[136]  east   M4     249.114  270.156  224.166  270.156  kept
s_axis_tdata[399]  east   M4     249.114  270.252  224.166  270.252  kept
s_axis_tdata[137]  east   M4     249.114  270.348  224.166  270.348  kept
s_axis_tdata[403]  east   M4     249.114  270.444  224.166  270.444  kept
s_axis_tdata[210]  east   M4     249.114  270.540  224.166  270.540  kept
s_axis_tdata[140]  east   M4     249.114  270.636  224.166  270.636  kept
s_axis_tdata[93]   east   M4     249.114  270.732  224.166  270.732  kept
s_axis_tdata[411]  east   M4     249.114  270.828  224.166  270.828  kept
s_axis_tdata[215]  east   M4     249.114  270.924  224.166  270.924  kept
s_axis_tdata[135]  east   M4     249.114  271.020  224.166  271.020  kept
s_axis_tdata[92]   east   M4     249.114  271.116  224.166  271.116  kept
s_axis_tdata[134]  east   M4     249.114  271.500  224.166  271.500  kept
s_axis_tdata[406]  east   M4     249.114  271.596  224.166  271.596  kept
s_axis_tdata[213]  east   M4     249.114  271.788  224.166  271.788  kept
s_axis_tdata[151]  east   M4     249.114  272.940  224.166  272.940  kept
s_axis_tdata[73]   east   M4     249.114  273.132  224.166  273.132  kept
s_axis_tdata[70]   east   M4     249.114  273.324  224.166  273.324  kept
s_axis_tdata[223]  east   M4     249.114  273.420  224.166  273.420  kept
s_axis_tdata[78]   east   M4     249.114  273.516  224.166  273.516  kept
s_axis_tdata[205]  east   M4     249.114  273.612  224.166  273.612  kept
s_axis_tdata[412]  east   M4     249.114  273.708  224.166  273.708  kept
s_axis_tdata[141]  east   M4     249.114  274.188  224.166  274.188  kept
s_axis_tdata[94]   east   M4     249.114  274.284  224.166  274.284  kept
s_axis_tdata[398]  east   M4     249.114  274.380  224.166  274.380  kept
s_axis_tdata[89]   east   M4     249.114  274.572  224.166  274.572  kept
s_axis_tdata[79]   east   M4     249.114  274.764  224.166  274.764  kept
s_axis_tdata[91]   east   M4     249.114  274.860  224.166  274.860  kept
s_axis_tdata[407]  east   M4     249.114  274.956  224.166  274.956  kept
s_axis_tdata[75]   east   M4     249.114  275.052  224.166  275.052  kept
s_axis_tdata[401]  east   M4     249.114  275.148  224.166  275.148  kept
s_axis_tdata[157]  east   M4     249.114  275.340  224.166  275.340  kept
s_axis_tdata[402]  east   M4     249.114  275.436  224.166  275.436  kept
s_axis_tdata[88]   east   M4     249.114  275.724  224.166  275.724  kept
s_axis_tdata[408]  east   M4     249.114  275.820  224.166  275.820  kept
s_axis_tdata[85]   east   M4     249.114  275.916  224.166  275.916  kept
s_axis_tdata[71]   east   M4     249.114  276.012  224.166  276.012  kept
s_axis_tdata[149]  east   M4     249.114  276.108  224.166  276.108  kept
s_axis_tdata[222]  east   M4     249.114  276.204  224.166  276.204  kept
s_axis_tdata[192]  east   M4     249.114  276.300  224.166  276.300  kept
s_axis_tdata[209]  east   M4     249.114  276.396  224.166  276.396  kept
s_axis_tdata[212]  east   M4     249.114  276.492  224.166  276.492  kept
s_axis_tdata[414]  east   M4     249.114  276.588  224.166  276.588  kept
s_axis_tdata[133]  east   M4     249.114  276.684  224.166  276.684  kept
s_axis_tdata[142]  east   M4     249.114  276.876  224.166  276.876  kept
s_axis_tdata[211]  east   M4     249.114  276.972  224.166  276.972  kept
s_axis_tdata[158]  east   M4     249.114  277.068  224.166  277.068  kept
s_axis_tdata[86]   east   M4     249.114  277.164  224.166  277.164  kept
s_axis_tdata[415]  east   M4     249.114  277.260  224.166  277.260  kept
s_axis_tdata[400]  east   M4     249.114  277.452  224.166  277.452  kept
s_axis_tdata[144]  east   M4     249.114  277.548  224.166  277.548  kept
s_axis_tdata[65]   east   M4     249.114  277.932  224.166  277.932  kept
s_axis_tdata[413]  east   M4     249.114  278.124  224.166  278.124  kept
s_axis_tdata[221]  east   M4     249.114  278.220  224.166  278.220  kept
s_axis_tdata[200]  east   M4     249.114  278.796  224.166  278.796  kept
s_axis_tdata[392]  east   M4     249.114  280.044  224.166  280.044  kept
s_axis_tdata[199]  east   M4     249.114  280.140  224.166  280.140  kept
s_axis_tdata[389]  east   M4     249.114  280.236  224.166  280.236  kept
s_axis_tdata[202]  east   M4     249.114  280.332  224.166  280.332  kept
s_axis_tdata[394]  east   M4     249.114  280.812  224.166  280.812  kept
s_axis_tdata[198]  east   M4     249.114  281.100  224.166  281.100  kept
s_axis_tdata[391]  east   M4     249.114  281.196  224.166  281.196  kept
s_axis_tdata[388]  east   M4     249.114  281.292  224.166  281.292  kept
s_axis_tdata[395]  east   M4     249.114  281.388  224.166  281.388  kept
s_axis_tdata[196]  east   M4     249.114  281.484  224.166  281.484  kept
s_axis_tdata[393]  east   M4     249.114  281.772  224.166  281.772  kept
s_axis_tdata[80]   east   M4     249.114  281.868  224.166  281.868  kept
s_axis_tdata[386]  east   M4     249.114  282.156  224.166  282.156  kept
s_axis_tdata[194]  east   M4     249.114  282.252  224.166  282.252  kept
s_axis_tdata[387]  east   M4     249.114  282.348  224.166  282.348  kept
s_axis_tdata[193]  east   M4     249.114  282.732  224.166  282.732  kept
s_axis_tdata[82]   east   M4     249.114  283.116  224.166  283.116  kept
s_axis_tdata[23]   east   M4     249.114  283.404  224.166  283.404  kept
s_axis_tdata[21]   east   M4     249.114  283.596  224.166  283.596  kept
s_axis_tdata[18]   east   M4     249.114  284.556  224.166  284.556  kept
s_axis_tdata[14]   east   M4     249.114  284.652  224.166  284.652  kept
s_axis_tdata[25]   east   M4     249.114  285.132  224.166  285.132  kept
s_axis_tdata[197]  east   M4     249.114  285.996  224.166  285.996  kept
s_axis_tdata[201]  east   M4     249.114  286.188  224.166  286.188  kept
s_axis_tdata[143]  east   M4     249.114  286.284  224.166  286.284  kept
s_axis_tdata[208]  east   M4     249.114  286.764  224.166  286.764  kept
s_axis_tdata[6]    east   M4     249.114  287.052  224.166  287.052  kept
s_axis_tdata[84]   east   M4     249.114  287.148  224.166  287.148  kept
s_axis_tdata[146]  east   M4     249.114  287.244  224.166  287.244  kept
s_axis_tdata[0]    east   M4     249.114  287.340  224.166  287.340  kept
s_axis_tdata[207]  east   M4     249.114  287.436  224.166  287.436  kept
s_axis_tdata[13]   east   M4     249.114  287.532  224.166  287.532  kept
s_axis_tdata[16]   east   M4     249.114  287.628  224.166  287.628  kept
s_axis_tdata[77]   east   M4     249.114  287.724  224.166  287.724  kept
s_axis_tdata[95]   east   M4     249.114  287.820  224.166  287.820  kept
s_axis_tdata[19]   east   M4     249.114  287.916  224.166  287.916  kept
s_axis_tdata[12]   east   M4     249.114  288.396  224.166  288.396  kept
s_axis_tdata[327]  east   M4     249.114  288.876  224.166  288.876  kept
s_axis_tdata[15]   east   M4     249.114  288.972  224.166  288.972  kept
s_axis_tdata[17]   east   M4     249.114  289.068  224.166  289.068  kept
s_axis_tdata[64]   east   M4     249.114  289.260  224.166  289.260  kept
s_axis_tdata[325]  east   M4     249.114  289.740  224.166  289.740  kept
s_axis_tdata[322]  east   M4     249.114  290.028  224.166  290.028  kept
s_axis_tdata[321]  east   M4     249.114  290.124  224.166  290.124  kept
s_axis_tdata[24]   east   M4     249.114  290.316  224.166  290.316  kept
s_axis_tdata[147]  east   M4     249.114  290.412  224.166  290.412  kept
s_axis_tdata[152]  east   M4     249.114  290.988  224.166  290.988  kept
s_axis_tdata[324]  east   M4     249.114  291.180  224.166  291.180  kept
s_axis_tdata[83]   east   M4     249.114  291.564  224.166  291.564  kept
s_axis_tdata[326]  east   M4     249.114  291.948  224.166  291.948  kept
s_axis_tdata[323]  east   M4     249.114  292.716  224.166  292.716  kept
s_axis_tdata[7]    east   M4     249.114  293.004  224.166  293.004  kept
s_axis_tdata[330]  east   M4     249.114  293.196  224.166  293.196  kept
s_axis_tdata[390]  east   M4     249.114  293.292  224.166  293.292  kept
s_axis_tdata[26]   east   M4     249.114  293.484  224.166  293.484  kept
s_axis_tdata[385]  east   M4     249.114  293.580  224.166  293.580  kept
s_axis_tdata[22]   east   M4     249.114  293.868  224.166  293.868  kept
s_axis_tdata[20]   east   M4     249.114  294.636  224.166  294.636  kept
s_axis_tdata[328]  east   M4     249.114  294.732  224.166  294.732  kept
s_axis_tdata[329]  east   M4     249.114  294.828  224.166  294.828  kept
s_axis_tdata[74]   east   M4     249.114  294.924  224.166  294.924  kept
s_axis_tdata[129]  east   M4     249.114  295.020  224.166  295.020  kept
s_axis_tdata[331]  east   M4     249.114  295.116  224.166  295.116  kept
s_axis_tdata[81]   east   M4     249.114  295.212  224.166  295.212  kept
s_axis_tdata[28]   east   M4     249.114  295.596  224.166  295.596  kept
s_axis_tdata[8]    east   M4     249.114  295.788  224.166  295.788  kept
s_axis_tdata[9]    east   M4     249.114  295.884  224.166  295.884  kept
s_axis_tdata[30]   east   M4     249.114  295.980  224.166  295.980  kept
s_axis_tdata[320]  east   M4     249.114  297.228  224.166  297.228  kept
s_axis_tdata[332]  east   M4     249.114  297.900  224.166  297.900  kept
s_axis_tdata[4]    east   M4     249.114  297.996  224.166  297.996  kept
s_axis_tdata[268]  east   M4     249.114  298.092  224.166  298.092  kept
s_axis_tdata[264]  east   M4     249.114  298.188  224.166  298.188  kept
s_axis_tdata[10]   east   M4     249.114  298.284  224.166  298.284  kept
s_axis_tdata[5]    east   M4     249.114  298.380  224.166  298.380  kept
s_axis_tdata[280]  east   M4     249.114  299.340  224.166  299.340  kept
s_axis_tdata[333]  east   M4     249.114  299.436  224.166  299.436  kept
s_axis_tdata[271]  east   M4     249.114  299.532  224.166  299.532  kept
s_axis_tdata[337]  east   M4     249.114  299.628  224.166  299.628  kept
s_axis_tdata[2]    east   M4     249.114  299.724  224.166  299.724  kept
s_axis_tdata[274]  east   M4     249.114  299.820  224.166  299.820  kept
s_axis_tdata[267]  east   M4     249.114  300.492  224.166  300.492  kept
s_axis_tdata[3]    east   M4     249.114  300.588  224.166  300.588  kept
s_axis_tdata[338]  east   M4     249.114  300.972  224.166  300.972  kept
s_axis_tdata[339]  east   M4     249.114  301.068  224.166  301.068  kept
s_axis_tdata[345]  east   M4     249.114  301.164  224.166  301.164  kept
s_axis_tdata[11]   east   M4     249.114  301.260  224.166  301.260  kept
s_axis_tdata[256]  east   M4     249.114  301.356  224.166  301.356  kept
s_axis_tdata[1]    east   M4     249.114  301.452  224.166  301.452  kept
s_axis_tdata[336]  east   M4     249.114  301.548  224.166  301.548  kept
s_axis_tdata[29]   east   M4     249.114  301.644  224.166  301.644  kept
s_axis_tdata[276]  east   M4     249.114  301.836  224.166  301.836  kept
s_axis_tdata[260]  east   M4     249.114  303.180  224.166  303.180  kept
s_axis_tdata[347]  east   M4     249.114  303.276  224.166  303.276  kept
s_axis_tdata[259]  east   M4     249.114  303.372  224.166  303.372  kept
s_axis_tdata[343]  east   M4     249.114  304.140  224.166  304.140  kept
s_axis_tdata[341]  east   M4     249.114  304.812  224.166  304.812  kept
s_axis_tdata[349]  east   M4     249.114  305.484  224.166  305.484  kept
s_axis_tdata[348]  east   M4     249.114  305.580  224.166  305.580  kept
s_axis_tdata[275]  east   M4     249.114  306.252  224.166  306.252  kept
s_axis_tdata[27]   east   M4     249.114  306.348  224.166  306.348  kept
s_axis_tdata[351]  east   M4     249.114  306.444  224.166  306.444  kept
s_axis_tdata[346]  east   M4     249.114  306.540  224.166  306.540  kept
s_axis_tdata[277]  east   M4     249.114  306.636  224.166  306.636  kept
s_axis_tdata[263]  east   M4     249.114  308.172  224.166  308.172  kept
s_axis_tdata[334]  east   M4     249.114  308.364  224.166  308.364  kept
s_axis_tdata[340]  east   M4     249.114  308.556  224.166  308.556  kept
s_axis_tkeep[61]   east   M4     249.114  308.652  224.166  308.652  kept
s_axis_tkeep[60]   east   M4     249.114  308.748  224.166  308.748  kept
s_axis_tkeep[63]   east   M4     249.114  308.844  224.166  308.844  kept
s_axis_tkeep[62]   east   M4     249.114  308.940  224.166  308.940  kept
s_axis_tdata[344]  east   M4     249.114  309.420  224.166  309.420  kept
s_axis_tdata[261]  east   M4     249.114  309.516  224.166  309.516  kept
s_axis_tdata[459]  east   M4     249.114  309.612  224.166  309.612  kept
s_axis_tdata[265]  east   M4     249.114  309.708  224.166  309.708  kept
s_axis_tkeep[59]   east   M4     249.114  310.092  224.166  310.092  kept
s_axis_tkeep[57]   east   M4     249.114  310.188  224.166  310.188  kept
s_axis_tkeep[56]   east   M4     249.114  310.284  224.166  310.284  kept
s_axis_tkeep[58]   east   M4     249.114  310.380  224.166  310.380  kept
s_axis_tdata[335]  east   M4     249.114  310.572  224.166  310.572  kept
s_axis_tdata[342]  east   M4     249.114  311.436  224.166  311.436  kept
s_axis_tdata[262]  east   M4     249.114  311.628  224.166  311.628  kept
s_axis_tdata[273]  east   M4     249.114  311.724  224.166  311.724  kept
s_axis_tdata[350]  east   M4     249.114  311.820  224.166  311.820  kept
s_axis_tkeep[17]   east   M4     249.114  311.916  224.166  311.916  kept
s_axis_tkeep[19]   east   M4     249.114  312.012  224.166  312.012  kept
s_axis_tkeep[18]   east   M4     249.114  312.108  224.166  312.108  kept
s_axis_tkeep[16]   east   M4     249.114  312.204  224.166  312.204  kept
s_axis_tkeep[22]   east   M4     249.114  312.300  224.166  312.300  kept
s_axis_tkeep[20]   east   M4     249.114  312.396  224.166  312.396  kept
s_axis_tkeep[21]   east   M4     249.114  312.492  224.166  312.492  kept
s_axis_tkeep[23]   east   M4     249.114  312.588  224.166  312.588  kept
s_axis_tdata[266]  east   M4     249.114  312.972  224.166  312.972  kept
s_axis_tdata[258]  east   M4     249.114  313.356  224.166  313.356  kept
s_axis_tdata[272]  east   M4     249.114  313.452  224.166  313.452  kept
s_axis_tkeep[28]   east   M4     249.114  313.644  224.166  313.644  kept
s_axis_tkeep[30]   east   M4     249.114  313.740  224.166  313.740  kept
s_axis_tkeep[29]   east   M4     249.114  313.836  224.166  313.836  kept
s_axis_tkeep[31]   east   M4     249.114  313.932  224.166  313.932  kept
s_axis_tdata[257]  east   M4     249.114  314.796  224.166  314.796  kept
s_axis_tkeep[24]   east   M4     249.114  314.988  224.166  314.988  kept
s_axis_tkeep[26]   east   M4     249.114  315.084  224.166  315.084  kept
s_axis_tkeep[27]   east   M4     249.114  315.180  224.166  315.180  kept
s_axis_tkeep[25]   east   M4     249.114  315.276  224.166  315.276  kept
s_axis_tkeep[13]   east   M4     249.114  316.716  224.166  316.716  kept
s_axis_tkeep[15]   east   M4     249.114  316.812  224.166  316.812  kept
s_axis_tkeep[14]   east   M4     249.114  316.908  224.166  316.908  kept
s_axis_tkeep[12]   east   M4     249.114  317.004  224.166  317.004  kept
s_axis_tkeep[5]    east   M4     249.114  317.964  224.166  317.964  kept
s_axis_tkeep[7]    east   M4     249.114  318.060  224.166  318.060  kept
s_axis_tkeep[6]    east   M4     249.114  318.156  224.166  318.156  kept
s_axis_tkeep[4]    east   M4     249.114  318.252  224.166  318.252  kept
s_axis_tkeep[3]    east   M4     249.114  318.924  224.166  318.924  kept
s_axis_tkeep[1]    east   M4     249.114  319.020  224.166  319.020  kept
s_axis_tkeep[0]    east   M4     249.114  319.116  224.166  319.116  kept
s_axis_tkeep[2]    east   M4     249.114  319.212  224.166  319.212  kept
s_axis_tkeep[11]   east   M4     249.114  320.748  224.166  320.748  kept
s_axis_tkeep[8]    east   M4     249.114  320.844  224.166  320.844  kept
s_axis_tkeep[10]   east   M4     249.114  320.940  224.166  320.940  kept
s_axis_tkeep[9]    east   M4     249.114  321.036  224.166  321.036  kept
s_axis_tkeep[52]   east   M4     249.114  323.052  224.166  323.052  kept
s_axis_tkeep[53]   east   M4     249.114  323.148  224.166  323.148  kept
s_axis_tkeep[55]   east   M4     249.114  323.244  224.166  323.244  kept
s_axis_tkeep[54]   east   M4     249.114  323.340  224.166  323.340  kept
s_axis_tkeep[49]   east   M4     249.114  325.068  224.166  325.068  kept
s_axis_tkeep[48]   east   M4     249.114  325.164  224.166  325.164  kept
s_axis_tkeep[51]   east   M4     249.114  325.260  224.166  325.260  kept
s_axis_tkeep[50]   east   M4     249.114  325.356  224.166  325.356  kept
s_axis_tkeep[45]   east   M4     249.114  327.468  224.166  327.468  kept
s_axis_tkeep[46]   east   M4     249.114  327.564  224.166  327.564  kept
s_axis_tkeep[44]   east   M4     249.114  327.660  224.166  327.660  kept
s_axis_tkeep[47]   east   M4     249.114  327.756  224.166  327.756  kept
s_axis_tkeep[43]   east   M4     249.114  329.004  224.166  329.004  kept
s_axis_tkeep[40]   east   M4     249.114  329.100  224.166  329.100  kept
s_axis_tkeep[42]   east   M4     249.114  329.196  224.166  329.196  kept
s_axis_tkeep[41]   east   M4     249.114  329.292  224.166  329.292  kept
s_axis_tdata[302]  east   M4     249.114  329.580  224.166  329.580  kept
s_axis_tkeep[38]   east   M4     249.114  331.020  224.166  331.020  kept
s_axis_tkeep[39]   east   M4     249.114  331.116  224.166  331.116  kept
s_axis_tkeep[36]   east   M4     249.114  331.212  224.166  331.212  kept
s_axis_tkeep[37]   east   M4     249.114  331.308  224.166  331.308  kept
s_axis_tdata[250]  east   M4     249.114  331.404  224.166  331.404  kept
s_axis_tdata[253]  east   M4     249.114  331.692  224.166  331.692  kept
s_axis_tdata[38]   east   M4     249.114  332.556  224.166  332.556  kept
s_axis_tkeep[35]   east   M4     249.114  332.652  224.166  332.652  kept
s_axis_tkeep[33]   east   M4     249.114  332.748  224.166  332.748  kept
s_axis_tkeep[34]   east   M4     249.114  332.844  224.166  332.844  kept
s_axis_tkeep[32]   east   M4     249.114  332.940  224.166  332.940  kept
s_axis_tdata[50]   east   M4     249.114  333.228  224.166  333.228  kept
s_axis_tdata[303]  east   M4     249.114  333.324  224.166  333.324  kept
s_axis_tdata[176]  east   M4     249.114  333.420  224.166  333.420  kept
s_axis_tdata[47]   east   M4     249.114  333.804  224.166  333.804  kept
s_axis_tdata[48]   east   M4     249.114  334.956  224.166  334.956  kept
s_axis_tdata[366]  east   M4     249.114  335.724  224.166  335.724  kept
s_axis_tdata[46]   east   M4     249.114  335.820  224.166  335.820  kept
s_axis_tdata[292]  east   M4     249.114  336.108  224.166  336.108  kept
s_axis_tdata[44]   east   M4     249.114  336.780  224.166  336.780  kept
s_axis_tdata[175]  east   M4     249.114  337.164  224.166  337.164  kept
s_axis_tdata[51]   east   M4     249.114  337.452  224.166  337.452  kept
s_axis_tdata[278]  east   M4     249.114  338.220  224.166  338.220  kept
s_axis_tdata[39]   east   M4     249.114  338.316  224.166  338.316  kept
s_axis_tdata[252]  east   M4     249.114  338.796  224.166  338.796  kept
s_axis_tdata[378]  east   M4     249.114  338.988  224.166  338.988  kept
s_axis_tdata[45]   east   M4     249.114  339.372  224.166  339.372  kept
s_axis_tdata[286]  east   M4     249.114  339.468  224.166  339.468  kept
s_axis_tdata[279]  east   M4     249.114  339.660  224.166  339.660  kept
s_axis_tdata[379]  east   M4     249.114  340.908  224.166  340.908  kept
s_axis_tdata[381]  east   M4     249.114  341.100  224.166  341.100  kept
s_axis_tdata[251]  east   M4     249.114  341.196  224.166  341.196  kept
s_axis_tdata[41]   east   M4     249.114  341.388  224.166  341.388  kept
s_axis_tdata[287]  east   M4     249.114  342.636  224.166  342.636  kept
s_axis_tdata[121]  east   M4     249.114  342.924  224.166  342.924  kept
s_axis_tdata[178]  east   M4     249.114  343.020  224.166  343.020  kept
s_axis_tdata[283]  east   M4     249.114  343.212  224.166  343.212  kept
s_axis_tdata[40]   east   M4     249.114  343.788  224.166  343.788  kept
s_axis_tdata[179]  east   M4     249.114  343.884  224.166  343.884  kept
s_axis_tdata[270]  east   M4     249.114  344.076  224.166  344.076  kept
s_axis_tdata[453]  east   M4     249.114  344.652  224.166  344.652  kept
s_axis_tdata[282]  east   M4     249.114  344.940  224.166  344.940  kept
s_axis_tdata[510]  east   M4     249.114  345.036  224.166  345.036  kept
s_axis_tdata[457]  east   M4     249.114  345.228  224.166  345.228  kept
s_axis_tdata[284]  east   M4     249.114  346.092  224.166  346.092  kept
s_axis_tdata[177]  east   M4     249.114  346.188  224.166  346.188  kept
s_axis_tdata[100]  east   M4     249.114  346.284  224.166  346.284  kept
s_axis_tdata[463]  east   M4     249.114  346.380  224.166  346.380  kept
s_axis_tdata[458]  east   M4     249.114  347.052  224.166  347.052  kept
s_axis_tdata[53]   east   M4     249.114  348.396  224.166  348.396  kept
s_axis_tdata[449]  east   M4     249.114  348.780  224.166  348.780  kept
s_axis_tdata[285]  east   M4     249.114  348.876  224.166  348.876  kept
s_axis_tdata[101]  east   M4     249.114  349.068  224.166  349.068  kept
s_axis_tdata[43]   east   M4     249.114  350.220  224.166  350.220  kept
s_axis_tdata[106]  east   M4     249.114  350.412  224.166  350.412  kept
s_axis_tdata[232]  east   M4     249.114  351.276  224.166  351.276  kept
s_axis_tdata[233]  east   M4     249.114  351.372  224.166  351.372  kept
s_axis_tdata[444]  east   M4     249.114  351.468  224.166  351.468  kept
s_axis_tdata[352]  east   M4     249.114  351.660  224.166  351.660  kept
s_axis_tdata[356]  east   M4     249.114  351.948  224.166  351.948  kept
s_axis_tdata[49]   east   M4     249.114  352.140  224.166  352.140  kept
s_axis_tdata[118]  east   M4     249.114  352.236  224.166  352.236  kept
s_axis_tdata[382]  east   M4     249.114  352.428  224.166  352.428  kept
s_axis_tdata[488]  east   M4     249.114  353.196  224.166  353.196  kept
s_axis_tdata[52]   east   M4     249.114  353.772  224.166  353.772  kept
s_axis_tdata[456]  east   M4     249.114  354.060  224.166  354.060  kept
s_axis_tdata[377]  east   M4     249.114  354.636  224.166  354.636  kept
s_axis_tdata[124]  east   M4     249.114  354.732  224.166  354.732  kept
s_axis_tdata[416]  east   M4     249.114  355.212  224.166  355.212  kept
s_axis_tdata[123]  east   M4     249.114  355.404  224.166  355.404  kept
s_axis_tdata[126]  east   M4     249.114  355.788  224.166  355.788  kept
s_axis_tdata[421]  east   M4     249.114  355.884  224.166  355.884  kept
s_axis_tdata[454]  east   M4     249.114  356.076  224.166  356.076  kept
s_axis_tdata[230]  east   M4     249.114  356.172  224.166  356.172  kept
s_axis_tdata[42]   east   M4     249.114  356.268  224.166  356.268  kept
s_axis_tdata[451]  east   M4     249.114  357.132  224.166  357.132  kept
s_axis_tdata[107]  east   M4     249.114  357.324  224.166  357.324  kept
s_axis_tdata[455]  east   M4     249.114  357.900  224.166  357.900  kept
s_axis_tdata[102]  east   M4     249.114  357.996  224.166  357.996  kept
s_axis_tdata[353]  east   M4     249.114  358.092  224.166  358.092  kept
s_axis_tdata[450]  east   M4     249.114  358.188  224.166  358.188  kept
s_axis_tdata[420]  east   M4     249.114  358.284  224.166  358.284  kept
s_axis_tdata[357]  east   M4     249.114  358.764  224.166  358.764  kept
s_axis_tdata[105]  east   M4     249.114  358.956  224.166  358.956  kept
s_axis_tdata[96]   east   M4     249.114  359.052  224.166  359.052  kept
s_axis_tdata[452]  east   M4     249.114  359.244  224.166  359.244  kept
s_axis_tdata[180]  east   M4     249.114  360.300  224.166  360.300  kept
s_axis_tdata[181]  east   M4     249.114  361.356  224.166  361.356  kept
s_axis_tdata[231]  east   M4     249.114  361.452  224.166  361.452  kept
s_axis_tdata[355]  east   M4     249.114  362.604  224.166  362.604  kept
s_axis_tdata[120]  east   M4     249.114  362.892  224.166  362.892  kept
s_axis_tdata[119]  east   M4     249.114  362.988  224.166  362.988  kept
s_axis_tdata[466]  east   M4     249.114  363.276  224.166  363.276  kept
s_axis_tdata[122]  east   M4     249.114  363.372  224.166  363.372  kept
s_axis_tdata[361]  east   M4     249.114  363.564  224.166  363.564  kept
s_axis_tdata[98]   east   M4     249.114  363.852  224.166  363.852  kept
s_axis_tdata[99]   east   M4     249.114  364.524  224.166  364.524  kept
s_axis_tdata[97]   east   M4     249.114  366.636  224.166  366.636  kept
s_axis_tdata[109]  east   M4     249.114  367.404  224.166  367.404  kept
s_axis_tdata[108]  east   M4     249.114  367.692  224.166  367.692  kept
s_axis_tdata[127]  east   M4     249.114  367.884  224.166  367.884  kept
s_axis_tdata[125]  east   M4     249.114  368.172  224.166  368.172  kept
s_axis_tdata[465]  east   M4     249.114  368.364  224.166  368.364  kept
s_axis_tdata[289]  east   M4     249.114  368.460  224.166  368.460  kept
s_axis_tdata[104]  east   M4     249.114  368.556  224.166  368.556  kept
s_axis_tdata[103]  east   M4     249.114  368.940  224.166  368.940  kept
s_axis_tdata[461]  east   M4     249.114  369.036  224.166  369.036  kept
s_axis_tdata[467]  east   M4     249.114  369.228  224.166  369.228  kept
s_axis_tdata[363]  east   M4     249.114  370.572  224.166  370.572  kept
s_axis_tdata[473]  east   M4     249.114  371.148  224.166  371.148  kept
s_axis_tdata[462]  east   M4     249.114  372.204  224.166  372.204  kept
s_axis_tdata[365]  east   M4     249.114  372.684  224.166  372.684  kept
s_axis_tdata[380]  east   M4     249.114  372.876  224.166  372.876  kept
s_axis_tdata[367]  east   M4     249.114  372.972  224.166  372.972  kept
s_axis_tdata[383]  east   M4     249.114  373.068  224.166  373.068  kept
s_axis_tdata[354]  east   M4     249.114  373.260  224.166  373.260  kept
s_axis_tdata[470]  east   M4     249.114  374.220  224.166  374.220  kept
s_axis_tdata[471]  east   M4     249.114  375.180  224.166  375.180  kept
s_axis_tdata[492]  east   M4     249.114  375.852  224.166  375.852  kept
s_axis_tdata[281]  east   M4     249.114  376.908  224.166  376.908  kept
s_axis_tdata[474]  east   M4     249.114  377.196  224.166  377.196  kept
s_axis_tdata[486]  east   M4     249.114  379.308  224.166  379.308  kept
s_axis_tdata[445]  east   M4     249.114  380.268  224.166  380.268  kept
s_axis_tdata[315]  east   M4     249.114  380.748  224.166  380.748  kept
s_axis_tdata[310]  east   M4     249.114  380.844  224.166  380.844  kept
s_axis_tdata[317]  east   M4     249.114  381.036  224.166  381.036  kept
s_axis_tdata[419]  east   M4     249.114  381.516  224.166  381.516  kept
s_axis_tdata[468]  east   M4     249.114  381.708  224.166  381.708  kept
s_axis_tdata[479]  east   M4     249.114  381.804  224.166  381.804  kept
s_axis_tdata[375]  east   M4     249.114  383.148  224.166  383.148  kept
s_axis_tdata[225]  east   M4     249.114  383.244  224.166  383.244  kept
s_axis_tdata[368]  east   M4     249.114  383.340  224.166  383.340  kept
s_axis_tdata[469]  east   M4     249.114  383.628  224.166  383.628  kept
s_axis_tdata[166]  east   M4     249.114  383.820  224.166  383.820  kept
s_axis_tdata[448]  east   M4     249.114  383.916  224.166  383.916  kept
s_axis_tdata[460]  east   M4     249.114  384.012  224.166  384.012  kept
s_axis_tdata[477]  east   M4     249.114  384.492  224.166  384.492  kept
s_axis_tdata[374]  east   M4     249.114  384.588  224.166  384.588  kept
s_axis_tdata[472]  east   M4     249.114  384.684  224.166  384.684  kept
s_axis_tdata[376]  east   M4     249.114  384.780  224.166  384.780  kept
s_axis_tdata[418]  east   M4     249.114  384.876  224.166  384.876  kept
s_axis_tdata[475]  east   M4     249.114  384.972  224.166  384.972  kept
s_axis_tdata[442]  east   M4     249.114  385.836  224.166  385.836  kept
s_axis_tdata[443]  east   M4     249.114  385.932  224.166  385.932  kept
s_axis_tdata[464]  east   M4     249.114  386.220  224.166  386.220  kept
s_axis_tdata[498]  east   M4     249.114  386.700  224.166  386.700  kept
s_axis_tdata[499]  east   M4     249.114  386.796  224.166  386.796  kept
s_axis_tdata[229]  east   M4     249.114  386.892  224.166  386.892  kept
s_axis_tdata[31]   east   M4     249.114  387.180  224.166  387.180  kept
s_axis_tdata[160]  east   M4     249.114  387.276  224.166  387.276  kept
s_axis_tdata[476]  east   M4     249.114  387.372  224.166  387.372  kept
s_axis_tdata[299]  east   M4     249.114  387.852  224.166  387.852  kept
s_axis_tdata[173]  east   M4     249.114  387.948  224.166  387.948  kept
s_axis_tdata[172]  east   M4     249.114  388.332  224.166  388.332  kept
s_axis_tdata[288]  east   M4     249.114  388.524  224.166  388.524  kept
s_axis_tdata[165]  east   M4     249.114  388.620  224.166  388.620  kept
s_axis_tdata[167]  east   M4     249.114  388.716  224.166  388.716  kept
s_axis_tdata[162]  east   M4     249.114  388.812  224.166  388.812  kept
s_axis_tdata[224]  east   M4     249.114  389.100  224.166  389.100  kept
s_axis_tdata[362]  east   M4     249.114  390.252  224.166  390.252  kept
s_axis_tdata[228]  east   M4     249.114  390.348  224.166  390.348  kept
s_axis_tdata[364]  east   M4     249.114  390.636  224.166  390.636  kept
s_axis_tdata[372]  east   M4     249.114  391.212  224.166  391.212  kept
s_axis_tdata[371]  east   M4     249.114  391.308  224.166  391.308  kept
s_axis_tdata[369]  east   M4     249.114  391.404  224.166  391.404  kept
s_axis_tdata[373]  east   M4     249.114  391.500  224.166  391.500  kept
s_axis_tdata[370]  east   M4     249.114  391.596  224.166  391.596  kept
s_axis_tdata[417]  east   M4     249.114  391.692  224.166  391.692  kept
s_axis_tdata[318]  east   M4     249.114  391.788  224.166  391.788  kept
s_axis_tdata[478]  east   M4     249.114  392.076  224.166  392.076  kept
s_axis_tdata[300]  east   M4     249.114  393.420  224.166  393.420  kept
s_axis_tdata[163]  east   M4     249.114  393.708  224.166  393.708  kept
s_axis_tdata[170]  east   M4     249.114  394.092  224.166  394.092  kept
s_axis_tdata[301]  east   M4     249.114  394.188  224.166  394.188  kept
s_axis_tdata[314]  east   M4     249.114  394.284  224.166  394.284  kept
s_axis_tdata[359]  east   M4     249.114  394.476  224.166  394.476  kept
s_axis_tdata[290]  east   M4     249.114  394.668  224.166  394.668  kept
s_axis_tdata[226]  east   M4     249.114  394.956  224.166  394.956  kept
s_axis_tdata[293]  east   M4     249.114  395.052  224.166  395.052  kept
s_axis_tdata[291]  east   M4     249.114  395.148  224.166  395.148  kept
s_axis_tdata[182]  east   M4     249.114  395.244  224.166  395.244  kept
s_axis_tdata[36]   east   M4     249.114  395.436  224.166  395.436  kept
s_axis_tdata[360]  east   M4     249.114  395.724  224.166  395.724  kept
s_axis_tdata[311]  east   M4     249.114  395.916  224.166  395.916  kept
s_axis_tdata[358]  east   M4     249.114  396.012  224.166  396.012  kept
s_axis_tdata[312]  east   M4     249.114  396.108  224.166  396.108  kept
s_axis_tdata[227]  east   M4     249.114  398.124  224.166  398.124  kept
s_axis_tdata[174]  east   M4     249.114  398.412  224.166  398.412  kept
s_axis_tdata[249]  east   M4     249.114  398.604  224.166  398.604  kept
s_axis_tdata[32]   east   M4     249.114  398.796  224.166  398.796  kept
s_axis_tdata[169]  east   M4     249.114  398.892  224.166  398.892  kept
s_axis_tdata[168]  east   M4     249.114  398.988  224.166  398.988  kept
s_axis_tdata[187]  east   M4     249.114  399.756  224.166  399.756  kept
s_axis_tdata[307]  east   M4     249.114  399.948  224.166  399.948  kept
s_axis_tdata[186]  east   M4     249.114  400.140  224.166  400.140  kept
s_axis_tdata[439]  east   M4     249.114  400.236  224.166  400.236  kept
s_axis_tdata[319]  east   M4     249.114  400.524  224.166  400.524  kept
s_axis_tdata[424]  east   M4     249.114  400.716  224.166  400.716  kept
s_axis_tdata[434]  east   M4     249.114  401.004  224.166  401.004  kept
s_axis_tdata[308]  east   M4     249.114  401.580  224.166  401.580  kept
s_axis_tdata[145]  east   M4     249.114  402.156  224.166  402.156  kept
s_axis_tdata[313]  east   M4     249.114  402.636  224.166  402.636  kept
s_axis_tdata[438]  east   M4     249.114  402.924  224.166  402.924  kept
s_axis_tdata[297]  east   M4     249.114  403.116  224.166  403.116  kept
s_axis_tdata[161]  east   M4     249.114  404.460  224.166  404.460  kept
s_axis_tdata[115]  east   M4     249.114  404.844  224.166  404.844  kept
s_axis_tdata[37]   east   M4     249.114  405.036  224.166  405.036  kept
s_axis_tdata[440]  east   M4     249.114  406.092  224.166  406.092  kept
s_axis_tdata[298]  east   M4     249.114  406.284  224.166  406.284  kept
s_axis_tdata[295]  east   M4     249.114  406.572  224.166  406.572  kept
s_axis_tdata[171]  east   M4     249.114  406.956  224.166  406.956  kept
s_axis_tdata[269]  east   M4     249.114  407.052  224.166  407.052  kept
s_axis_tdata[164]  east   M4     249.114  407.244  224.166  407.244  kept
s_axis_tdata[446]  east   M4     249.114  407.340  224.166  407.340  kept
s_axis_tdata[487]  east   M4     249.114  407.916  224.166  407.916  kept
s_axis_tdata[496]  east   M4     249.114  408.876  224.166  408.876  kept
s_axis_tdata[294]  east   M4     249.114  409.356  224.166  409.356  kept
s_axis_tdata[447]  east   M4     249.114  409.644  224.166  409.644  kept
s_axis_tdata[441]  east   M4     249.114  409.740  224.166  409.740  kept
s_axis_tdata[54]   east   M4     249.114  409.836  224.166  409.836  kept
s_axis_tdata[35]   east   M4     249.114  409.932  224.166  409.932  kept
s_axis_tdata[309]  east   M4     249.114  410.028  224.166  410.028  kept
s_axis_tdata[428]  east   M4     249.114  410.124  224.166  410.124  kept
s_axis_tdata[236]  east   M4     249.114  410.316  224.166  410.316  kept
s_axis_tdata[247]  east   M4     249.114  410.412  224.166  410.412  kept
s_axis_tdata[502]  east   M4     249.114  410.508  224.166  410.508  kept
s_axis_tdata[480]  east   M4     249.114  410.604  224.166  410.604  kept
s_axis_tdata[437]  east   M4     249.114  410.700  224.166  410.700  kept
s_axis_tdata[183]  east   M4     249.114  410.892  224.166  410.892  kept
s_axis_tdata[316]  east   M4     249.114  410.988  224.166  410.988  kept
s_axis_tdata[296]  east   M4     249.114  411.660  224.166  411.660  kept
s_axis_tdata[430]  east   M4     249.114  411.852  224.166  411.852  kept
s_axis_tdata[33]   east   M4     249.114  412.140  224.166  412.140  kept
s_axis_tdata[191]  east   M4     249.114  412.716  224.166  412.716  kept
s_axis_tdata[34]   east   M4     249.114  412.812  224.166  412.812  kept
s_axis_tdata[423]  east   M4     249.114  412.908  224.166  412.908  kept
s_axis_tdata[188]  east   M4     249.114  413.292  224.166  413.292  kept
s_axis_tdata[63]   east   M4     249.114  413.388  224.166  413.388  kept
s_axis_tdata[189]  east   M4     249.114  413.484  224.166  413.484  kept
s_axis_tdata[190]  east   M4     249.114  413.964  224.166  413.964  kept
s_axis_tdata[113]  east   M4     249.114  414.252  224.166  414.252  kept
s_axis_tdata[110]  east   M4     249.114  414.444  224.166  414.444  kept
s_axis_tdata[55]   east   M4     249.114  414.540  224.166  414.540  kept
s_axis_tdata[185]  east   M4     249.114  414.828  224.166  414.828  kept
s_axis_tdata[116]  east   M4     249.114  415.116  224.166  415.116  kept
s_axis_tdata[58]   east   M4     249.114  415.308  224.166  415.308  kept
s_axis_tdata[184]  east   M4     249.114  415.404  224.166  415.404  kept
s_axis_tdata[254]  east   M4     249.114  415.884  224.166  415.884  kept
s_axis_tdata[306]  east   M4     249.114  416.364  224.166  416.364  kept
s_axis_tdata[112]  east   M4     249.114  416.652  224.166  416.652  kept
s_axis_tdata[111]  east   M4     249.114  416.748  224.166  416.748  kept
s_axis_tdata[436]  east   M4     249.114  416.844  224.166  416.844  kept
s_axis_tdata[246]  east   M4     249.114  417.036  224.166  417.036  kept
s_axis_tdata[255]  east   M4     249.114  417.420  224.166  417.420  kept
s_axis_tdata[435]  east   M4     249.114  417.516  224.166  417.516  kept
s_axis_tdata[248]  east   M4     249.114  417.612  224.166  417.612  kept
s_axis_tdata[114]  east   M4     249.114  417.804  224.166  417.804  kept
s_axis_tdata[57]   east   M4     249.114  417.900  224.166  417.900  kept
s_axis_tdata[238]  east   M4     249.114  418.092  224.166  418.092  kept
s_axis_tdata[117]  east   M4     249.114  418.572  224.166  418.572  kept
s_axis_tdata[62]   east   M4     249.114  418.860  224.166  418.860  kept
s_axis_tdata[235]  east   M4     249.114  418.956  224.166  418.956  kept
s_axis_tdata[485]  east   M4     249.114  419.148  224.166  419.148  kept
s_axis_tdata[422]  east   M4     249.114  419.724  224.166  419.724  kept
s_axis_tdata[489]  east   M4     249.114  420.396  224.166  420.396  kept
s_axis_tdata[491]  east   M4     249.114  420.492  224.166  420.492  kept
s_axis_tdata[433]  east   M4     249.114  420.876  224.166  420.876  kept
s_axis_tdata[56]   east   M4     249.114  421.452  224.166  421.452  kept
s_axis_tdata[509]  east   M4     249.114  421.644  224.166  421.644  kept
s_axis_tdata[507]  east   M4     249.114  421.740  224.166  421.740  kept
s_axis_tdata[237]  east   M4     249.114  422.028  224.166  422.028  kept
s_axis_tdata[503]  east   M4     249.114  422.124  224.166  422.124  kept
s_axis_tdata[511]  east   M4     249.114  422.316  224.166  422.316  kept
s_axis_tdata[431]  east   M4     249.114  422.604  224.166  422.604  kept
s_axis_tdata[425]  east   M4     249.114  422.700  224.166  422.700  kept
s_axis_tdata[234]  east   M4     249.114  422.892  224.166  422.892  kept
s_axis_tdata[490]  east   M4     249.114  422.988  224.166  422.988  kept
s_axis_tdata[493]  east   M4     249.114  423.084  224.166  423.084  kept
s_axis_tdata[432]  east   M4     249.114  423.372  224.166  423.372  kept
s_axis_tdata[505]  east   M4     249.114  423.468  224.166  423.468  kept
s_axis_tdata[426]  east   M4     249.114  423.660  224.166  423.660  kept
s_axis_tdata[508]  east   M4     249.114  423.756  224.166  423.756  kept
s_axis_tdata[506]  east   M4     249.114  423.852  224.166  423.852  kept
s_axis_tdata[429]  east   M4     249.114  423.948  224.166  423.948  kept
s_axis_tdata[59]   east   M4     249.114  424.428  224.166  424.428  kept
s_axis_tdata[61]   east   M4     249.114  424.524  224.166  424.524  kept
s_axis_tdata[245]  east   M4     249.114  424.620  224.166  424.620  kept
s_axis_tdata[60]   east   M4     249.114  424.716  224.166  424.716  kept
s_axis_tdata[427]  east   M4     249.114  424.812  224.166  424.812  kept
s_axis_tdata[304]  east   M4     249.114  425.004  224.166  425.004  kept
s_axis_tdata[305]  east   M4     249.114  425.100  224.166  425.100  kept
s_axis_tdata[206]  east   M4     249.114  425.196  224.166  425.196  kept
s_axis_tdata[504]  east   M4     249.114  426.540  224.166  426.540  kept
s_axis_tdata[497]  east   M4     249.114  427.788  224.166  427.788  kept
s_axis_tdata[500]  east   M4     249.114  428.556  224.166  428.556  kept
s_axis_tdata[483]  east   M4     249.114  428.748  224.166  428.748  kept
s_axis_tdata[481]  east   M4     249.114  429.036  224.166  429.036  kept
s_axis_tdata[501]  east   M4     249.114  429.708  224.166  429.708  kept
s_axis_tdata[482]  east   M4     249.114  430.092  224.166  430.092  kept
s_axis_tdata[484]  east   M4     249.114  430.188  224.166  430.188  kept
s_axis_tdata[243]  east   M4     249.114  431.436  224.166  431.436  kept
s_axis_tdata[242]  east   M4     249.114  431.532  224.166  431.532  kept
s_axis_tdata[244]  east   M4     249.114  431.628  224.166  431.628  kept
s_axis_tdata[495]  east   M4     249.114  431.724  224.166  431.724  kept
s_axis_tdata[494]  east   M4     249.114  431.820  224.166  431.820  kept
s_axis_tdata[239]  east   M4     249.114  431.916  224.166  431.916  kept
s_axis_tdata[240]  east   M4     249.114  432.012  224.166  432.012  kept
s_axis_tdata[241]  east   M4     249.114  432.108  224.166  432.108  kept
=================  =====  =====  =======  =======  =======  =======  ====
