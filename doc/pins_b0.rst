.. Written by make pins-b0 with scripts/compare_pins.py; do not edit.

Pins of revision B0 against A0
==============================

This record compares the routed layouts build/engine/final.def (A0, written 2026-12-24 16:44 UTC)
and build/engine_b0/final.def (B0, written 2026-12-24 17:25 UTC), as read at commit a8d13a5. The A0
die is 249.156 x 775.440 um and the B0 die 224.208 x 775.440 um.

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
scan_out[0]        south  M5     5.388    0.042    5.388    0.042    kept
scan_out[12]       south  M5     5.484    0.042    5.484    0.042    kept
scan_out[13]       south  M5     5.580    0.042    5.580    0.042    kept
scan_out[14]       south  M5     5.676    0.042    5.676    0.042    kept
scan_out[15]       south  M5     5.772    0.042    5.772    0.042    kept
scan_out[16]       south  M5     5.868    0.042    5.868    0.042    kept
scan_out[17]       south  M5     5.964    0.042    5.964    0.042    kept
scan_out[1]        south  M5     6.060    0.042    6.060    0.042    kept
scan_out[2]        south  M5     6.156    0.042    6.156    0.042    kept
scan_out[3]        south  M5     6.252    0.042    6.252    0.042    kept
scan_out[41]       south  M5     6.348    0.042    6.348    0.042    kept
scan_out[42]       south  M5     6.444    0.042    6.444    0.042    kept
scan_out[45]       south  M5     6.540    0.042    6.540    0.042    kept
scan_out[46]       south  M5     6.636    0.042    6.636    0.042    kept
scan_out[47]       south  M5     6.732    0.042    6.732    0.042    kept
scan_out[49]       south  M5     6.828    0.042    6.828    0.042    kept
scan_out[4]        south  M5     6.924    0.042    6.924    0.042    kept
scan_out[5]        south  M5     7.020    0.042    7.020    0.042    kept
scan_out[40]       south  M5     7.116    0.042    7.116    0.042    kept
scan_in[12]        south  M5     8.268    0.042    8.268    0.042    kept
scan_in[0]         south  M5     8.364    0.042    8.364    0.042    kept
scan_in[1]         south  M5     8.460    0.042    8.460    0.042    kept
scan_in[13]        south  M5     8.556    0.042    8.556    0.042    kept
scan_in[14]        south  M5     8.652    0.042    8.652    0.042    kept
scan_in[2]         south  M5     8.748    0.042    8.748    0.042    kept
scan_in[15]        south  M5     8.844    0.042    8.844    0.042    kept
scan_in[3]         south  M5     8.940    0.042    8.940    0.042    kept
scan_out[43]       south  M5     22.092   0.042    22.092   0.042    kept
scan_out[51]       south  M5     37.452   0.042    37.452   0.042    kept
scan_out[50]       south  M5     53.868   0.042    53.868   0.042    kept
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
clk                south  M5     79.596   0.042    79.596   0.042    kept
s_axil_rdata[3]    south  M5     84.108   0.042    84.108   0.042    kept
s_axil_rdata[20]   south  M5     86.220   0.042    86.220   0.042    kept
scan_en            south  M5     86.604   0.042    86.604   0.042    kept
s_axil_rdata[1]    south  M5     88.044   0.042    88.044   0.042    kept
test_mode          south  M5     88.524   0.042    88.524   0.042    kept
s_axil_rdata[27]   south  M5     89.292   0.042    89.292   0.042    kept
s_axil_rdata[25]   south  M5     94.092   0.042    94.092   0.042    kept
s_axil_rdata[5]    south  M5     98.124   0.042    98.124   0.042    kept
s_axil_wdata[21]   south  M5     98.412   0.042    98.412   0.042    kept
s_axil_wdata[17]   south  M5     98.508   0.042    98.508   0.042    kept
s_axil_wdata[20]   south  M5     98.604   0.042    98.604   0.042    kept
s_axil_wdata[18]   south  M5     98.700   0.042    98.700   0.042    kept
s_axil_wdata[22]   south  M5     98.796   0.042    98.796   0.042    kept
s_axil_wdata[16]   south  M5     98.892   0.042    98.892   0.042    kept
s_axil_wdata[19]   south  M5     99.084   0.042    99.084   0.042    kept
s_axil_wdata[23]   south  M5     99.276   0.042    99.276   0.042    kept
s_axil_wstrb[2]    south  M5     99.564   0.042    99.564   0.042    kept
s_axil_araddr[5]   south  M5     99.660   0.042    99.660   0.042    kept
s_axil_araddr[11]  south  M5     99.756   0.042    99.756   0.042    kept
s_axil_araddr[10]  south  M5     99.852   0.042    99.852   0.042    kept
s_axil_araddr[4]   south  M5     99.948   0.042    99.948   0.042    kept
s_axil_araddr[3]   south  M5     100.044  0.042    100.044  0.042    kept
s_axil_araddr[9]   south  M5     100.140  0.042    100.140  0.042    kept
s_axil_araddr[8]   south  M5     100.236  0.042    100.236  0.042    kept
s_axil_araddr[2]   south  M5     100.332  0.042    100.332  0.042    kept
s_axil_araddr[6]   south  M5     100.428  0.042    100.428  0.042    kept
s_axil_araddr[7]   south  M5     100.524  0.042    100.524  0.042    kept
s_axil_wstrb[1]    south  M5     100.908  0.042    100.908  0.042    kept
s_axil_wdata[8]    south  M5     101.196  0.042    101.196  0.042    kept
scan_in[16]        south  M5     101.292  0.042    101.292  0.042    kept
s_axil_wdata[9]    south  M5     101.388  0.042    101.388  0.042    kept
scan_in[4]         south  M5     101.484  0.042    101.484  0.042    kept
scan_in[17]        south  M5     101.580  0.042    101.580  0.042    kept
scan_in[5]         south  M5     101.676  0.042    101.676  0.042    kept
s_axil_wdata[3]    south  M5     101.772  0.042    101.772  0.042    kept
s_axil_wdata[1]    south  M5     101.868  0.042    101.868  0.042    kept
s_axil_wdata[0]    south  M5     102.252  0.042    102.252  0.042    kept
s_axil_wdata[2]    south  M5     102.348  0.042    102.348  0.042    kept
s_axil_wdata[7]    south  M5     102.636  0.042    102.636  0.042    kept
s_axil_wdata[6]    south  M5     103.116  0.042    103.116  0.042    kept
s_axil_awaddr[3]   south  M5     103.212  0.042    103.212  0.042    kept
s_axil_awaddr[2]   south  M5     103.308  0.042    103.308  0.042    kept
s_axil_awaddr[6]   south  M5     103.404  0.042    103.404  0.042    kept
s_axil_awaddr[7]   south  M5     103.500  0.042    103.500  0.042    kept
s_axil_awaddr[8]   south  M5     103.596  0.042    103.596  0.042    kept
s_axil_awaddr[5]   south  M5     103.788  0.042    103.788  0.042    kept
s_axil_wstrb[0]    south  M5     104.172  0.042    104.172  0.042    kept
s_axil_awaddr[9]   south  M5     104.364  0.042    104.364  0.042    kept
s_axil_awaddr[4]   south  M5     104.460  0.042    104.460  0.042    kept
s_axil_wdata[4]    south  M5     104.652  0.042    104.652  0.042    kept
s_axil_wdata[5]    south  M5     104.748  0.042    104.748  0.042    kept
s_axil_awaddr[11]  south  M5     105.516  0.042    105.516  0.042    kept
s_axil_awaddr[10]  south  M5     105.612  0.042    105.612  0.042    kept
s_axil_wdata[13]   south  M5     105.708  0.042    105.708  0.042    kept
s_axil_wdata[15]   south  M5     105.804  0.042    105.804  0.042    kept
s_axil_wdata[10]   south  M5     105.900  0.042    105.900  0.042    kept
s_axil_wdata[12]   south  M5     105.996  0.042    105.996  0.042    kept
s_axil_aclk        south  M5     106.284  0.042    106.284  0.042    kept
s_axil_wdata[14]   south  M5     106.380  0.042    106.380  0.042    kept
s_axil_wstrb[3]    south  M5     106.476  0.042    106.476  0.042    kept
s_axil_wdata[11]   south  M5     106.572  0.042    106.572  0.042    kept
s_axil_wdata[30]   south  M5     107.052  0.042    107.052  0.042    kept
s_axil_wdata[26]   south  M5     107.244  0.042    107.244  0.042    kept
s_axil_wdata[27]   south  M5     107.340  0.042    107.340  0.042    kept
s_axil_wdata[31]   south  M5     107.436  0.042    107.436  0.042    kept
s_axil_rdata[30]   south  M5     108.108  0.042    108.108  0.042    kept
s_axil_wdata[29]   south  M5     108.204  0.042    108.204  0.042    kept
s_axil_rdata[9]    south  M5     108.300  0.042    108.300  0.042    kept
s_axil_wdata[24]   south  M5     108.396  0.042    108.396  0.042    kept
s_axil_wdata[25]   south  M5     108.492  0.042    108.492  0.042    kept
s_axil_wdata[28]   south  M5     108.588  0.042    108.588  0.042    kept
s_axil_bready      south  M5     108.684  0.042    108.684  0.042    kept
s_axil_rdata[2]    south  M5     108.780  0.042    108.780  0.042    kept
s_axil_rdata[26]   south  M5     108.876  0.042    108.876  0.042    kept
s_axil_bvalid      south  M5     108.972  0.042    108.972  0.042    kept
s_axil_wvalid      south  M5     109.068  0.042    109.068  0.042    kept
s_axil_awvalid     south  M5     109.164  0.042    109.164  0.042    kept
s_axil_rready      south  M5     109.260  0.042    109.260  0.042    kept
s_axil_awready     south  M5     109.356  0.042    109.356  0.042    kept
s_axil_rdata[13]   south  M5     109.452  0.042    109.452  0.042    kept
s_axil_arvalid     south  M5     109.548  0.042    109.548  0.042    kept
s_axil_rdata[18]   south  M5     109.644  0.042    109.644  0.042    kept
s_axil_rdata[15]   south  M5     109.740  0.042    109.740  0.042    kept
scan_out[24]       south  M5     109.836  0.042    109.836  0.042    kept
scan_out[26]       south  M5     109.932  0.042    109.932  0.042    kept
scan_out[39]       south  M5     110.028  0.042    110.028  0.042    kept
s_axil_rvalid      south  M5     110.124  0.042    110.124  0.042    kept
s_axil_rdata[21]   south  M5     110.220  0.042    110.220  0.042    kept
s_axil_rdata[0]    south  M5     110.316  0.042    110.316  0.042    kept
s_axil_wready      south  M5     110.412  0.042    110.412  0.042    kept
s_axil_rdata[31]   south  M5     110.508  0.042    110.508  0.042    kept
s_axil_rdata[17]   south  M5     110.604  0.042    110.604  0.042    kept
s_axil_rdata[8]    south  M5     110.700  0.042    110.700  0.042    kept
s_axil_rdata[23]   south  M5     110.796  0.042    110.796  0.042    kept
s_axil_rdata[16]   south  M5     110.892  0.042    110.892  0.042    kept
s_axil_rdata[10]   south  M5     110.988  0.042    110.988  0.042    kept
s_axil_arready     south  M5     111.084  0.042    111.084  0.042    kept
s_axil_rdata[19]   south  M5     111.180  0.042    111.180  0.042    kept
irq                south  M5     111.276  0.042    111.276  0.042    kept
s_axil_rdata[6]    south  M5     111.372  0.042    111.372  0.042    kept
s_axil_rdata[28]   south  M5     111.468  0.042    111.468  0.042    kept
scan_out[29]       south  M5     111.564  0.042    111.564  0.042    kept
s_axil_rdata[14]   south  M5     111.660  0.042    111.660  0.042    kept
scan_out[36]       south  M5     111.756  0.042    111.756  0.042    kept
s_axil_rdata[22]   south  M5     111.852  0.042    111.852  0.042    kept
s_axil_rdata[4]    south  M5     111.948  0.042    111.948  0.042    kept
s_axil_rdata[29]   south  M5     112.044  0.042    112.044  0.042    kept
s_axil_rdata[12]   south  M5     112.140  0.042    112.140  0.042    kept
s_axil_rdata[7]    south  M5     112.236  0.042    112.236  0.042    kept
s_axil_rdata[11]   south  M5     112.332  0.042    112.332  0.042    kept
s_axil_rdata[24]   south  M5     112.428  0.042    112.428  0.042    kept
scan_out[32]       south  M5     112.524  0.042    112.524  0.042    kept
s_axil_aresetn     south  M5     112.620  0.042    112.620  0.042    kept
scan_out[25]       south  M5     112.716  0.042    112.716  0.042    kept
rst_n              south  M5     112.812  0.042    112.812  0.042    kept
scan_out[35]       south  M5     113.100  0.042    113.100  0.042    kept
scan_out[33]       south  M5     113.196  0.042    113.196  0.042    kept
scan_out[34]       south  M5     113.292  0.042    113.292  0.042    kept
scan_out[37]       south  M5     113.388  0.042    113.388  0.042    kept
scan_out[31]       south  M5     113.484  0.042    113.484  0.042    kept
scan_out[27]       south  M5     113.580  0.042    113.580  0.042    kept
scan_out[30]       south  M5     113.676  0.042    113.676  0.042    kept
scan_out[38]       south  M5     113.772  0.042    113.772  0.042    kept
scan_out[28]       south  M5     113.868  0.042    113.868  0.042    kept
scan_in[6]         south  M5     116.268  0.042    116.268  0.042    kept
scan_in[18]        south  M5     116.364  0.042    116.364  0.042    kept
scan_in[7]         south  M5     116.460  0.042    116.460  0.042    kept
scan_in[19]        south  M5     116.556  0.042    116.556  0.042    kept
scan_in[20]        south  M5     116.652  0.042    116.652  0.042    kept
scan_in[8]         south  M5     116.748  0.042    116.748  0.042    kept
scan_in[21]        south  M5     116.844  0.042    116.844  0.042    kept
scan_in[9]         south  M5     116.940  0.042    116.940  0.042    kept
scan_out[48]       south  M5     118.668  0.042    118.668  0.042    kept
scan_out[44]       south  M5     120.396  0.042    120.396  0.042    kept
scan_out[23]       south  M5     160.524  0.042    160.524  0.042    kept
scan_out[21]       south  M5     160.716  0.042    160.716  0.042    kept
scan_out[19]       south  M5     161.004  0.042    161.004  0.042    kept
scan_out[22]       south  M5     161.100  0.042    161.100  0.042    kept
scan_out[18]       south  M5     161.196  0.042    161.196  0.042    kept
scan_out[20]       south  M5     161.772  0.042    161.772  0.042    kept
scan_in[28]        south  M5     209.100  0.042    209.100  0.042    kept
scan_in[29]        south  M5     209.196  0.042    209.196  0.042    kept
scan_in[30]        south  M5     209.292  0.042    209.292  0.042    kept
scan_in[31]        south  M5     209.388  0.042    209.388  0.042    kept
scan_in[32]        south  M5     209.484  0.042    209.484  0.042    kept
scan_in[10]        south  M5     209.580  0.042    209.580  0.042    kept
scan_in[22]        south  M5     209.676  0.042    209.676  0.042    kept
scan_in[33]        south  M5     209.772  0.042    209.772  0.042    kept
scan_in[11]        south  M5     209.868  0.042    209.868  0.042    kept
scan_in[23]        south  M5     209.964  0.042    209.964  0.042    kept
scan_out[11]       south  M5     214.380  0.042    214.380  0.042    kept
scan_out[9]        south  M5     214.476  0.042    214.476  0.042    kept
scan_out[6]        south  M5     214.572  0.042    214.572  0.042    kept
scan_out[10]       south  M5     214.668  0.042    214.668  0.042    kept
scan_out[7]        south  M5     214.764  0.042    214.764  0.042    kept
scan_out[8]        south  M5     214.956  0.042    214.956  0.042    kept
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
m_axis_tdata[0]    north  M5     5.004    775.398  5.004    775.398  kept
m_axis_tdata[6]    north  M5     5.100    775.398  5.100    775.398  kept
m_axis_tdata[5]    north  M5     5.196    775.398  5.196    775.398  kept
m_axis_tdata[12]   north  M5     5.292    775.398  5.292    775.398  kept
m_axis_tdata[13]   north  M5     5.388    775.398  5.388    775.398  kept
m_axis_tdata[14]   north  M5     5.484    775.398  5.484    775.398  kept
m_axis_tdata[7]    north  M5     5.580    775.398  5.580    775.398  kept
m_axis_tdata[63]   north  M5     5.676    775.398  5.676    775.398  kept
m_axis_tdata[47]   north  M5     5.772    775.398  5.772    775.398  kept
m_axis_tdata[8]    north  M5     5.868    775.398  5.868    775.398  kept
m_axis_tdata[59]   north  M5     5.964    775.398  5.964    775.398  kept
m_axis_tdata[50]   north  M5     6.060    775.398  6.060    775.398  kept
m_axis_tdata[55]   north  M5     6.156    775.398  6.156    775.398  kept
m_axis_tdata[46]   north  M5     6.252    775.398  6.252    775.398  kept
m_axis_tdata[56]   north  M5     6.348    775.398  6.348    775.398  kept
m_axis_tdata[4]    north  M5     6.444    775.398  6.444    775.398  kept
m_axis_tdata[53]   north  M5     6.540    775.398  6.540    775.398  kept
m_axis_tdata[9]    north  M5     6.636    775.398  6.636    775.398  kept
m_axis_tdata[45]   north  M5     6.732    775.398  6.732    775.398  kept
m_axis_tdata[52]   north  M5     6.828    775.398  6.828    775.398  kept
m_axis_tdata[58]   north  M5     6.924    775.398  6.924    775.398  kept
m_axis_tdata[3]    north  M5     7.020    775.398  7.020    775.398  kept
m_axis_tdata[44]   north  M5     7.116    775.398  7.116    775.398  kept
m_axis_tdata[43]   north  M5     7.212    775.398  7.212    775.398  kept
m_axis_tdata[49]   north  M5     7.308    775.398  7.308    775.398  kept
m_axis_tdata[32]   north  M5     7.404    775.398  7.404    775.398  kept
m_axis_tdata[33]   north  M5     7.500    775.398  7.500    775.398  kept
m_axis_tdata[60]   north  M5     7.596    775.398  7.596    775.398  kept
m_axis_tdata[35]   north  M5     7.692    775.398  7.692    775.398  kept
m_axis_tdata[39]   north  M5     7.788    775.398  7.788    775.398  kept
m_axis_tdata[37]   north  M5     7.884    775.398  7.884    775.398  kept
m_axis_tdata[42]   north  M5     7.980    775.398  7.980    775.398  kept
m_axis_tdata[36]   north  M5     8.076    775.398  8.076    775.398  kept
m_axis_tdata[29]   north  M5     8.172    775.398  8.172    775.398  kept
m_axis_tdata[40]   north  M5     8.268    775.398  8.268    775.398  kept
m_axis_tdata[51]   north  M5     8.364    775.398  8.364    775.398  kept
m_axis_tdata[38]   north  M5     8.460    775.398  8.460    775.398  kept
m_axis_tdata[30]   north  M5     8.556    775.398  8.556    775.398  kept
m_axis_tdata[2]    north  M5     8.652    775.398  8.652    775.398  kept
m_axis_tdata[26]   north  M5     8.748    775.398  8.748    775.398  kept
m_axis_tdata[21]   north  M5     8.844    775.398  8.844    775.398  kept
m_axis_tdata[17]   north  M5     8.940    775.398  8.940    775.398  kept
m_axis_tdata[48]   north  M5     9.036    775.398  9.036    775.398  kept
m_axis_tdata[31]   north  M5     9.132    775.398  9.132    775.398  kept
m_axis_tdata[23]   north  M5     9.228    775.398  9.228    775.398  kept
m_axis_tdata[1]    north  M5     9.324    775.398  9.324    775.398  kept
m_axis_tdata[41]   north  M5     9.420    775.398  9.420    775.398  kept
m_axis_tdata[27]   north  M5     9.516    775.398  9.516    775.398  kept
m_axis_tdata[24]   north  M5     9.612    775.398  9.612    775.398  kept
m_axis_tdata[54]   north  M5     9.708    775.398  9.708    775.398  kept
m_axis_tdata[20]   north  M5     9.804    775.398  9.804    775.398  kept
m_axis_tdata[22]   north  M5     9.900    775.398  9.900    775.398  kept
m_axis_tdata[57]   north  M5     9.996    775.398  9.996    775.398  kept
m_axis_tdata[28]   north  M5     10.092   775.398  10.092   775.398  kept
m_axis_tdata[19]   north  M5     10.188   775.398  10.188   775.398  kept
m_axis_tdata[11]   north  M5     10.284   775.398  10.284   775.398  kept
m_axis_tdata[34]   north  M5     10.380   775.398  10.380   775.398  kept
m_axis_tdata[61]   north  M5     10.476   775.398  10.476   775.398  kept
m_axis_tdata[62]   north  M5     10.572   775.398  10.572   775.398  kept
m_axis_tdata[16]   north  M5     10.668   775.398  10.668   775.398  kept
m_axis_tdata[10]   north  M5     10.764   775.398  10.764   775.398  kept
m_axis_tdata[15]   north  M5     10.860   775.398  10.860   775.398  kept
m_axis_tdata[18]   north  M5     10.956   775.398  10.956   775.398  kept
m_axis_tdata[25]   north  M5     11.052   775.398  11.052   775.398  kept
m_axis_tkeep[0]    north  M5     11.148   775.398  11.148   775.398  kept
m_axis_tkeep[7]    north  M5     11.244   775.398  11.244   775.398  kept
m_axis_tkeep[6]    north  M5     11.340   775.398  11.340   775.398  kept
m_axis_tkeep[5]    north  M5     11.436   775.398  11.436   775.398  kept
m_axis_tkeep[4]    north  M5     11.532   775.398  11.532   775.398  kept
m_axis_tkeep[3]    north  M5     11.628   775.398  11.628   775.398  kept
m_axis_tkeep[2]    north  M5     11.724   775.398  11.724   775.398  kept
m_axis_tkeep[1]    north  M5     11.820   775.398  11.820   775.398  kept
m_axis_tdata[101]  north  M5     29.964   775.398  29.964   775.398  kept
m_axis_tdata[103]  north  M5     30.060   775.398  30.060   775.398  kept
m_axis_tdata[106]  north  M5     30.156   775.398  30.156   775.398  kept
m_axis_tdata[108]  north  M5     30.252   775.398  30.252   775.398  kept
m_axis_tdata[111]  north  M5     30.348   775.398  30.348   775.398  kept
m_axis_tdata[109]  north  M5     30.444   775.398  30.444   775.398  kept
m_axis_tdata[117]  north  M5     30.540   775.398  30.540   775.398  kept
m_axis_tdata[121]  north  M5     30.636   775.398  30.636   775.398  kept
m_axis_tdata[123]  north  M5     30.732   775.398  30.732   775.398  kept
m_axis_tkeep[9]    north  M5     30.828   775.398  30.828   775.398  kept
m_axis_tkeep[12]   north  M5     30.924   775.398  30.924   775.398  kept
m_axis_tkeep[11]   north  M5     31.020   775.398  31.020   775.398  kept
m_axis_tkeep[14]   north  M5     31.116   775.398  31.116   775.398  kept
m_axis_tkeep[13]   north  M5     31.212   775.398  31.212   775.398  kept
m_axis_tkeep[15]   north  M5     31.308   775.398  31.308   775.398  kept
m_axis_tkeep[8]    north  M5     31.404   775.398  31.404   775.398  kept
m_axis_tkeep[10]   north  M5     31.500   775.398  31.500   775.398  kept
m_axis_tdata[126]  north  M5     32.556   775.398  32.556   775.398  kept
m_axis_tdata[64]   north  M5     39.468   775.398  39.468   775.398  kept
m_axis_tdata[67]   north  M5     40.236   775.398  40.236   775.398  kept
m_axis_tdata[66]   north  M5     41.388   775.398  41.388   775.398  kept
m_axis_tdata[65]   north  M5     41.868   775.398  41.868   775.398  kept
m_axis_tdata[127]  north  M5     45.804   775.398  45.804   775.398  kept
m_axis_tdata[82]   north  M5     48.492   775.398  48.492   775.398  kept
m_axis_tdata[95]   north  M5     49.068   775.398  49.068   775.398  kept
m_axis_tdata[99]   north  M5     50.316   775.398  50.316   775.398  kept
m_axis_tdata[98]   north  M5     50.412   775.398  50.412   775.398  kept
m_axis_tdata[97]   north  M5     50.508   775.398  50.508   775.398  kept
m_axis_tdata[96]   north  M5     50.604   775.398  50.604   775.398  kept
m_axis_tdata[94]   north  M5     50.700   775.398  50.700   775.398  kept
m_axis_tdata[72]   north  M5     50.796   775.398  50.796   775.398  kept
m_axis_tdata[93]   north  M5     50.892   775.398  50.892   775.398  kept
m_axis_tdata[92]   north  M5     50.988   775.398  50.988   775.398  kept
m_axis_tdata[91]   north  M5     51.084   775.398  51.084   775.398  kept
m_axis_tdata[90]   north  M5     51.180   775.398  51.180   775.398  kept
m_axis_tdata[89]   north  M5     51.276   775.398  51.276   775.398  kept
m_axis_tdata[88]   north  M5     51.372   775.398  51.372   775.398  kept
m_axis_tdata[87]   north  M5     51.468   775.398  51.468   775.398  kept
m_axis_tdata[86]   north  M5     51.564   775.398  51.564   775.398  kept
m_axis_tdata[85]   north  M5     51.660   775.398  51.660   775.398  kept
m_axis_tdata[84]   north  M5     51.756   775.398  51.756   775.398  kept
m_axis_tdata[83]   north  M5     51.852   775.398  51.852   775.398  kept
m_axis_tdata[81]   north  M5     51.948   775.398  51.948   775.398  kept
m_axis_tdata[80]   north  M5     52.044   775.398  52.044   775.398  kept
m_axis_tdata[79]   north  M5     52.140   775.398  52.140   775.398  kept
m_axis_tdata[78]   north  M5     52.236   775.398  52.236   775.398  kept
m_axis_tdata[77]   north  M5     52.332   775.398  52.332   775.398  kept
m_axis_tdata[76]   north  M5     52.428   775.398  52.428   775.398  kept
m_axis_tdata[75]   north  M5     52.524   775.398  52.524   775.398  kept
m_axis_tdata[74]   north  M5     52.620   775.398  52.620   775.398  kept
m_axis_tdata[73]   north  M5     52.716   775.398  52.716   775.398  kept
m_axis_tdata[71]   north  M5     52.812   775.398  52.812   775.398  kept
m_axis_tdata[70]   north  M5     52.908   775.398  52.908   775.398  kept
m_axis_tdata[69]   north  M5     53.004   775.398  53.004   775.398  kept
m_axis_tdata[68]   north  M5     53.100   775.398  53.100   775.398  kept
m_axis_tdata[125]  north  M5     53.196   775.398  53.196   775.398  kept
m_axis_tdata[124]  north  M5     53.292   775.398  53.292   775.398  kept
m_axis_tdata[122]  north  M5     53.388   775.398  53.388   775.398  kept
m_axis_tdata[120]  north  M5     53.484   775.398  53.484   775.398  kept
m_axis_tdata[119]  north  M5     53.580   775.398  53.580   775.398  kept
m_axis_tdata[118]  north  M5     53.676   775.398  53.676   775.398  kept
m_axis_tdata[116]  north  M5     53.772   775.398  53.772   775.398  kept
m_axis_tdata[115]  north  M5     53.868   775.398  53.868   775.398  kept
m_axis_tdata[114]  north  M5     53.964   775.398  53.964   775.398  kept
m_axis_tdata[113]  north  M5     54.060   775.398  54.060   775.398  kept
m_axis_tdata[112]  north  M5     54.156   775.398  54.156   775.398  kept
m_axis_tdata[110]  north  M5     54.252   775.398  54.252   775.398  kept
m_axis_tdata[107]  north  M5     54.348   775.398  54.348   775.398  kept
m_axis_tdata[105]  north  M5     54.444   775.398  54.444   775.398  kept
m_axis_tdata[104]  north  M5     54.540   775.398  54.540   775.398  kept
m_axis_tdata[102]  north  M5     54.636   775.398  54.636   775.398  kept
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
m_axis_tready      north  M5     110.124  775.398  110.124  775.398  kept
m_axis_tdata[256]  north  M5     112.140  775.398  112.140  775.398  kept
m_axis_tdata[257]  north  M5     112.236  775.398  112.236  775.398  kept
m_axis_tdata[258]  north  M5     112.332  775.398  112.332  775.398  kept
m_axis_tdata[259]  north  M5     112.428  775.398  112.428  775.398  kept
m_axis_tdata[260]  north  M5     112.524  775.398  112.524  775.398  kept
m_axis_tdata[261]  north  M5     112.620  775.398  112.620  775.398  kept
m_axis_tdata[262]  north  M5     112.716  775.398  112.716  775.398  kept
m_axis_tdata[263]  north  M5     112.812  775.398  112.812  775.398  kept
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
m_axis_tkeep[37]   north  M5     118.380  775.398  118.380  775.398  kept
m_axis_tkeep[34]   north  M5     118.476  775.398  118.476  775.398  kept
m_axis_tkeep[35]   north  M5     118.572  775.398  118.572  775.398  kept
m_axis_tkeep[36]   north  M5     118.668  775.398  118.668  775.398  kept
m_axis_tkeep[33]   north  M5     118.764  775.398  118.764  775.398  kept
m_axis_tkeep[38]   north  M5     118.860  775.398  118.860  775.398  kept
m_axis_tkeep[39]   north  M5     118.956  775.398  118.956  775.398  kept
m_axis_tdata[320]  north  M5     137.100  775.398  137.100  775.398  kept
m_axis_tdata[321]  north  M5     137.196  775.398  137.196  775.398  kept
m_axis_tdata[322]  north  M5     137.292  775.398  137.292  775.398  kept
m_axis_tdata[323]  north  M5     137.388  775.398  137.388  775.398  kept
m_axis_tdata[324]  north  M5     137.484  775.398  137.484  775.398  kept
m_axis_tdata[325]  north  M5     137.580  775.398  137.580  775.398  kept
m_axis_tdata[326]  north  M5     137.676  775.398  137.676  775.398  kept
m_axis_tdata[327]  north  M5     137.772  775.398  137.772  775.398  kept
m_axis_tdata[328]  north  M5     137.868  775.398  137.868  775.398  kept
m_axis_tdata[329]  north  M5     137.964  775.398  137.964  775.398  kept
m_axis_tdata[330]  north  M5     138.060  775.398  138.060  775.398  kept
m_axis_tdata[331]  north  M5     138.156  775.398  138.156  775.398  kept
m_axis_tdata[332]  north  M5     138.252  775.398  138.252  775.398  kept
m_axis_tdata[333]  north  M5     138.348  775.398  138.348  775.398  kept
m_axis_tdata[334]  north  M5     138.444  775.398  138.444  775.398  kept
m_axis_tdata[335]  north  M5     138.540  775.398  138.540  775.398  kept
m_axis_tdata[336]  north  M5     138.636  775.398  138.636  775.398  kept
m_axis_tdata[338]  north  M5     138.732  775.398  138.732  775.398  kept
m_axis_tdata[339]  north  M5     138.828  775.398  138.828  775.398  kept
m_axis_tdata[341]  north  M5     138.924  775.398  138.924  775.398  kept
m_axis_tdata[342]  north  M5     139.020  775.398  139.020  775.398  kept
m_axis_tdata[343]  north  M5     139.116  775.398  139.116  775.398  kept
m_axis_tdata[344]  north  M5     139.212  775.398  139.212  775.398  kept
m_axis_tdata[345]  north  M5     139.308  775.398  139.308  775.398  kept
m_axis_tdata[346]  north  M5     139.404  775.398  139.404  775.398  kept
m_axis_tdata[347]  north  M5     139.500  775.398  139.500  775.398  kept
m_axis_tdata[348]  north  M5     139.596  775.398  139.596  775.398  kept
m_axis_tdata[349]  north  M5     139.692  775.398  139.692  775.398  kept
m_axis_tdata[350]  north  M5     139.788  775.398  139.788  775.398  kept
m_axis_tdata[351]  north  M5     139.884  775.398  139.884  775.398  kept
m_axis_tdata[352]  north  M5     139.980  775.398  139.980  775.398  kept
m_axis_tdata[353]  north  M5     140.076  775.398  140.076  775.398  kept
m_axis_tdata[354]  north  M5     140.172  775.398  140.172  775.398  kept
m_axis_tdata[355]  north  M5     140.268  775.398  140.268  775.398  kept
m_axis_tdata[356]  north  M5     140.364  775.398  140.364  775.398  kept
m_axis_tdata[357]  north  M5     140.460  775.398  140.460  775.398  kept
m_axis_tdata[358]  north  M5     140.556  775.398  140.556  775.398  kept
m_axis_tdata[359]  north  M5     140.652  775.398  140.652  775.398  kept
m_axis_tdata[360]  north  M5     140.748  775.398  140.748  775.398  kept
m_axis_tdata[361]  north  M5     140.844  775.398  140.844  775.398  kept
m_axis_tdata[362]  north  M5     140.940  775.398  140.940  775.398  kept
m_axis_tdata[363]  north  M5     141.036  775.398  141.036  775.398  kept
m_axis_tdata[364]  north  M5     141.132  775.398  141.132  775.398  kept
m_axis_tdata[365]  north  M5     141.228  775.398  141.228  775.398  kept
m_axis_tdata[366]  north  M5     141.324  775.398  141.324  775.398  kept
m_axis_tdata[367]  north  M5     141.420  775.398  141.420  775.398  kept
m_axis_tdata[368]  north  M5     141.516  775.398  141.516  775.398  kept
m_axis_tdata[369]  north  M5     141.612  775.398  141.612  775.398  kept
m_axis_tdata[370]  north  M5     141.708  775.398  141.708  775.398  kept
m_axis_tdata[371]  north  M5     141.804  775.398  141.804  775.398  kept
m_axis_tdata[372]  north  M5     141.900  775.398  141.900  775.398  kept
m_axis_tdata[373]  north  M5     141.996  775.398  141.996  775.398  kept
m_axis_tdata[340]  north  M5     142.092  775.398  142.092  775.398  kept
m_axis_tdata[374]  north  M5     142.188  775.398  142.188  775.398  kept
m_axis_tdata[375]  north  M5     142.284  775.398  142.284  775.398  kept
m_axis_tdata[376]  north  M5     142.380  775.398  142.380  775.398  kept
m_axis_tdata[377]  north  M5     142.476  775.398  142.476  775.398  kept
m_axis_tdata[378]  north  M5     142.572  775.398  142.572  775.398  kept
m_axis_tdata[379]  north  M5     142.668  775.398  142.668  775.398  kept
m_axis_tdata[380]  north  M5     142.764  775.398  142.764  775.398  kept
m_axis_tdata[382]  north  M5     142.860  775.398  142.860  775.398  kept
m_axis_tdata[383]  north  M5     142.956  775.398  142.956  775.398  kept
m_axis_tkeep[40]   north  M5     143.052  775.398  143.052  775.398  kept
m_axis_tkeep[41]   north  M5     143.148  775.398  143.148  775.398  kept
m_axis_tkeep[42]   north  M5     143.244  775.398  143.244  775.398  kept
m_axis_tkeep[43]   north  M5     143.340  775.398  143.340  775.398  kept
m_axis_tkeep[44]   north  M5     143.436  775.398  143.436  775.398  kept
m_axis_tkeep[45]   north  M5     143.532  775.398  143.532  775.398  kept
m_axis_tkeep[46]   north  M5     143.628  775.398  143.628  775.398  kept
m_axis_tkeep[47]   north  M5     143.724  775.398  143.724  775.398  kept
m_axis_tdata[381]  north  M5     145.068  775.398  145.068  775.398  kept
m_axis_tdata[337]  north  M5     145.548  775.398  145.548  775.398  kept
m_axis_tdata[396]  north  M5     161.964  775.398  161.964  775.398  kept
m_axis_tdata[423]  north  M5     162.060  775.398  162.060  775.398  kept
m_axis_tkeep[49]   north  M5     162.156  775.398  162.156  775.398  kept
m_axis_tkeep[50]   north  M5     162.252  775.398  162.252  775.398  kept
m_axis_tkeep[51]   north  M5     162.348  775.398  162.348  775.398  kept
m_axis_tkeep[52]   north  M5     162.444  775.398  162.444  775.398  kept
m_axis_tkeep[53]   north  M5     162.540  775.398  162.540  775.398  kept
m_axis_tkeep[48]   north  M5     162.636  775.398  162.636  775.398  kept
m_axis_tdata[387]  north  M5     163.404  775.398  163.404  775.398  kept
m_axis_tkeep[55]   north  M5     165.324  775.398  165.324  775.398  kept
m_axis_tkeep[54]   north  M5     165.900  775.398  165.900  775.398  kept
m_axis_tdata[386]  north  M5     168.492  775.398  168.492  775.398  kept
m_axis_tdata[403]  north  M5     169.548  775.398  169.548  775.398  kept
m_axis_tdata[390]  north  M5     175.020  775.398  175.020  775.398  kept
m_axis_tdata[397]  north  M5     175.308  775.398  175.308  775.398  kept
m_axis_tdata[394]  north  M5     177.228  775.398  177.228  775.398  kept
m_axis_tdata[417]  north  M5     177.516  775.398  177.516  775.398  kept
m_axis_tdata[398]  north  M5     179.628  775.398  179.628  775.398  kept
m_axis_tdata[447]  north  M5     181.740  775.398  181.740  775.398  kept
m_axis_tdata[446]  north  M5     181.836  775.398  181.836  775.398  kept
m_axis_tdata[445]  north  M5     181.932  775.398  181.932  775.398  kept
m_axis_tdata[444]  north  M5     182.028  775.398  182.028  775.398  kept
m_axis_tdata[443]  north  M5     182.124  775.398  182.124  775.398  kept
m_axis_tdata[442]  north  M5     182.220  775.398  182.220  775.398  kept
m_axis_tdata[441]  north  M5     182.316  775.398  182.316  775.398  kept
m_axis_tdata[440]  north  M5     182.412  775.398  182.412  775.398  kept
m_axis_tdata[439]  north  M5     182.508  775.398  182.508  775.398  kept
m_axis_tdata[438]  north  M5     182.604  775.398  182.604  775.398  kept
m_axis_tdata[437]  north  M5     182.700  775.398  182.700  775.398  kept
m_axis_tdata[436]  north  M5     182.796  775.398  182.796  775.398  kept
m_axis_tdata[435]  north  M5     182.892  775.398  182.892  775.398  kept
m_axis_tdata[434]  north  M5     182.988  775.398  182.988  775.398  kept
m_axis_tdata[433]  north  M5     183.084  775.398  183.084  775.398  kept
m_axis_tdata[432]  north  M5     183.180  775.398  183.180  775.398  kept
m_axis_tdata[431]  north  M5     183.276  775.398  183.276  775.398  kept
m_axis_tdata[430]  north  M5     183.372  775.398  183.372  775.398  kept
m_axis_tdata[429]  north  M5     183.468  775.398  183.468  775.398  kept
m_axis_tdata[428]  north  M5     183.564  775.398  183.564  775.398  kept
m_axis_tdata[427]  north  M5     183.660  775.398  183.660  775.398  kept
m_axis_tdata[426]  north  M5     183.756  775.398  183.756  775.398  kept
m_axis_tdata[425]  north  M5     183.852  775.398  183.852  775.398  kept
m_axis_tdata[424]  north  M5     183.948  775.398  183.948  775.398  kept
m_axis_tdata[422]  north  M5     184.044  775.398  184.044  775.398  kept
m_axis_tdata[421]  north  M5     184.140  775.398  184.140  775.398  kept
m_axis_tdata[420]  north  M5     184.236  775.398  184.236  775.398  kept
m_axis_tdata[419]  north  M5     184.332  775.398  184.332  775.398  kept
m_axis_tdata[418]  north  M5     184.428  775.398  184.428  775.398  kept
m_axis_tdata[391]  north  M5     184.524  775.398  184.524  775.398  kept
m_axis_tdata[416]  north  M5     184.620  775.398  184.620  775.398  kept
m_axis_tdata[415]  north  M5     184.716  775.398  184.716  775.398  kept
m_axis_tdata[414]  north  M5     184.812  775.398  184.812  775.398  kept
m_axis_tdata[413]  north  M5     184.908  775.398  184.908  775.398  kept
m_axis_tdata[412]  north  M5     185.004  775.398  185.004  775.398  kept
m_axis_tdata[411]  north  M5     185.100  775.398  185.100  775.398  kept
m_axis_tdata[410]  north  M5     185.196  775.398  185.196  775.398  kept
m_axis_tdata[409]  north  M5     185.292  775.398  185.292  775.398  kept
m_axis_tdata[408]  north  M5     185.388  775.398  185.388  775.398  kept
m_axis_tdata[407]  north  M5     185.484  775.398  185.484  775.398  kept
m_axis_tdata[406]  north  M5     185.580  775.398  185.580  775.398  kept
m_axis_tdata[405]  north  M5     185.676  775.398  185.676  775.398  kept
m_axis_tdata[384]  north  M5     185.772  775.398  185.772  775.398  kept
m_axis_tdata[404]  north  M5     185.868  775.398  185.868  775.398  kept
m_axis_tdata[402]  north  M5     185.964  775.398  185.964  775.398  kept
m_axis_tdata[401]  north  M5     186.060  775.398  186.060  775.398  kept
m_axis_tdata[400]  north  M5     186.156  775.398  186.156  775.398  kept
m_axis_tdata[399]  north  M5     186.252  775.398  186.252  775.398  kept
m_axis_tdata[395]  north  M5     186.348  775.398  186.348  775.398  kept
m_axis_tdata[393]  north  M5     186.444  775.398  186.444  775.398  kept
m_axis_tdata[392]  north  M5     186.540  775.398  186.540  775.398  kept
m_axis_tdata[389]  north  M5     186.636  775.398  186.636  775.398  kept
m_axis_tdata[388]  north  M5     186.732  775.398  186.732  775.398  kept
m_axis_tdata[385]  north  M5     186.828  775.398  186.828  775.398  kept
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
s_axis_tready      east   M4     249.114  261.708  224.166  261.708  kept
s_axis_tvalid      east   M4     249.114  261.996  224.166  261.996  kept
s_axis_tlast       east   M4     249.114  262.188  224.166  262.188  kept
s_axis_tdata[93]   east   M4     249.114  263.724  224.166  263.724  kept
s_axis_tdata[87]   east   M4     249.114  263.820  224.166  263.820  kept
s_axis_tdata[66]   east   M4     249.114  263.916  224.166  263.916  kept
s_axis_tdata[68]   east   M4     249.114  264.780  224.166  264.780  kept
s_axis_tdata[396]  east   M4     249.114  265.068  224.166  265.068  kept
s_axis_tdata[69]   east   M4     249.114  265.164  224.166  265.164  kept
s_axis_tdata[403]  east   M4     249.114  265.260  224.166  265.260  kept
s_axis_tdata[411]  east   M4     249.114  266.220  224.166  266.220  kept
s_axis_tdata[155]  east   M4     249.114  266.604  224.166  266.604  kept
s_axis_tdata[137]  east   M4     249.114  266.700  224.166  266.700  kept
s_axis_tdata[154]  east   M4     249.114  266.796  224.166  266.796  kept
s_axis_tdata[131]  east   M4     249.114  266.988  224.166  266.988  kept
s_axis_tdata[150]  east   M4     249.114  267.084  224.166  267.084  kept
s_axis_tdata[130]  east   M4     249.114  267.180  224.166  267.180  kept
s_axis_tdata[148]  east   M4     249.114  267.276  224.166  267.276  kept
s_axis_tdata[218]  east   M4     249.114  267.468  224.166  267.468  kept
s_axis_tdata[128]  east   M4     249.114  267.660  224.166  267.660  kept
s_axis_tdata[159]  east   M4     249.114  267.756  224.166  267.756  kept
s_axis_tdata[195]  east   M4     249.114  267.852  224.166  267.852  kept
s_axis_tdata[220]  east   M4     249.114  267.948  224.166  267.948  kept
s_axis_tdata[210]  east   M4     249.114  268.044  224.166  268.044  kept
s_axis_tdata[203]  east   M4     249.114  268.140  224.166  268.140  kept
s_axis_tdata[219]  east   M4     249.114  268.236  224.166  268.236  kept
s_axis_tdata[397]  east   M4     249.114  268.332  224.166  268.332  kept
s_axis_tdata[217]  east   M4     249.114  268.716  224.166  268.716  kept
s_axis_tdata[132]  east   M4     249.114  268.812  224.166  268.812  kept
s_axis_tdata[405]  east   M4     249.114  268.908  224.166  268.908  kept
s_axis_tdata[214]  east   M4     249.114  269.004  224.166  269.004  kept
s_axis_tdata[384]  east   M4     249.114  269.100  224.166  269.100  kept
s_axis_tdata[136]  east   M4     249.114  269.196  224.166  269.196  kept
s_axis_tdata[139]  east   M4     249.114  269.292  224.166  269.292  kept
s_axis_tdata[67]   east   M4     249.114  269.388  224.166  269.388  kept
s_axis_tdata[156]  east   M4     249.114  269.484  224.166  269.484  kept
s_axis_tdata[410]  east   M4     249.114  269.580  224.166  269.580  kept
s_axis_tdata[72]   east   M4     249.114  269.676  224.166  269.676  kept
s_axis_tdata[90]   east   M4     249.114  269.868  224.166  269.868  kept
s_axis_tdata[215]  east   M4     249.114  269.964  224.166  269.964  kept
s_axis_tdata[140]  east   M4     249.114  270.060  224.166  270.060  kept
s_axis_tdata[216]  east   M4     249.114  270.252  224.166  270.252  kept
s_axis_tdata[153]  east   M4     249.114  270.348  224.166  270.348  kept
s_axis_tdata[135]  east   M4     249.114  270.444  224.166  270.444  kept
s_axis_tdata[399]  east   M4     249.114  270.540  224.166  270.540  kept
s_axis_tdata[76]   east   M4     249.114  270.636  224.166  270.636  kept
s_axis_tdata[409]  east   M4     249.114  270.732  224.166  270.732  kept
s_axis_tdata[204]  east   M4     249.114  270.828  224.166  270.828  kept
s_axis_tdata[138]  east   M4     249.114  270.924  224.166  270.924  kept
s_axis_tdata[404]  east   M4     249.114  271.020  224.166  271.020  kept
s_axis_tdata[92]   east   M4     249.114  271.116  224.166  271.116  kept
s_axis_tdata[70]   east   M4     249.114  271.308  224.166  271.308  kept
s_axis_tdata[78]   east   M4     249.114  271.404  224.166  271.404  kept
s_axis_tdata[134]  east   M4     249.114  271.596  224.166  271.596  kept
s_axis_tdata[205]  east   M4     249.114  271.884  224.166  271.884  kept
s_axis_tdata[406]  east   M4     249.114  271.980  224.166  271.980  kept
s_axis_tdata[73]   east   M4     249.114  272.076  224.166  272.076  kept
s_axis_tdata[213]  east   M4     249.114  272.172  224.166  272.172  kept
s_axis_tdata[151]  east   M4     249.114  272.268  224.166  272.268  kept
s_axis_tdata[412]  east   M4     249.114  272.364  224.166  272.364  kept
s_axis_tdata[223]  east   M4     249.114  272.460  224.166  272.460  kept
s_axis_tdata[141]  east   M4     249.114  272.844  224.166  272.844  kept
s_axis_tdata[398]  east   M4     249.114  273.036  224.166  273.036  kept
s_axis_tdata[79]   east   M4     249.114  273.420  224.166  273.420  kept
s_axis_tdata[94]   east   M4     249.114  273.516  224.166  273.516  kept
s_axis_tdata[71]   east   M4     249.114  273.612  224.166  273.612  kept
s_axis_tdata[89]   east   M4     249.114  273.804  224.166  273.804  kept
s_axis_tdata[158]  east   M4     249.114  273.900  224.166  273.900  kept
s_axis_tdata[157]  east   M4     249.114  273.996  224.166  273.996  kept
s_axis_tdata[407]  east   M4     249.114  274.092  224.166  274.092  kept
s_axis_tdata[133]  east   M4     249.114  274.188  224.166  274.188  kept
s_axis_tdata[212]  east   M4     249.114  274.284  224.166  274.284  kept
s_axis_tdata[402]  east   M4     249.114  274.380  224.166  274.380  kept
s_axis_tdata[142]  east   M4     249.114  274.476  224.166  274.476  kept
s_axis_tdata[413]  east   M4     249.114  274.764  224.166  274.764  kept
s_axis_tdata[75]   east   M4     249.114  275.148  224.166  275.148  kept
s_axis_tdata[91]   east   M4     249.114  275.244  224.166  275.244  kept
s_axis_tdata[401]  east   M4     249.114  275.340  224.166  275.340  kept
s_axis_tdata[88]   east   M4     249.114  275.436  224.166  275.436  kept
s_axis_tdata[85]   east   M4     249.114  275.532  224.166  275.532  kept
s_axis_tdata[192]  east   M4     249.114  275.820  224.166  275.820  kept
s_axis_tdata[408]  east   M4     249.114  275.916  224.166  275.916  kept
s_axis_tdata[149]  east   M4     249.114  276.012  224.166  276.012  kept
s_axis_tdata[222]  east   M4     249.114  276.108  224.166  276.108  kept
s_axis_tdata[209]  east   M4     249.114  276.204  224.166  276.204  kept
s_axis_tdata[414]  east   M4     249.114  276.492  224.166  276.492  kept
s_axis_tdata[415]  east   M4     249.114  276.684  224.166  276.684  kept
s_axis_tdata[65]   east   M4     249.114  276.972  224.166  276.972  kept
s_axis_tdata[86]   east   M4     249.114  277.068  224.166  277.068  kept
s_axis_tdata[211]  east   M4     249.114  277.164  224.166  277.164  kept
s_axis_tdata[400]  east   M4     249.114  277.260  224.166  277.260  kept
s_axis_tdata[144]  east   M4     249.114  277.356  224.166  277.356  kept
s_axis_tdata[221]  east   M4     249.114  278.028  224.166  278.028  kept
s_axis_tdata[200]  east   M4     249.114  278.124  224.166  278.124  kept
s_axis_tdata[392]  east   M4     249.114  278.508  224.166  278.508  kept
s_axis_tdata[389]  east   M4     249.114  278.604  224.166  278.604  kept
s_axis_tdata[199]  east   M4     249.114  278.796  224.166  278.796  kept
s_axis_tdata[202]  east   M4     249.114  278.892  224.166  278.892  kept
s_axis_tdata[394]  east   M4     249.114  279.372  224.166  279.372  kept
s_axis_tdata[395]  east   M4     249.114  279.564  224.166  279.564  kept
s_axis_tdata[393]  east   M4     249.114  279.948  224.166  279.948  kept
s_axis_tdata[196]  east   M4     249.114  280.428  224.166  280.428  kept
s_axis_tdata[80]   east   M4     249.114  280.620  224.166  280.620  kept
s_axis_tdata[198]  east   M4     249.114  280.812  224.166  280.812  kept
s_axis_tdata[391]  east   M4     249.114  281.484  224.166  281.484  kept
s_axis_tdata[388]  east   M4     249.114  281.580  224.166  281.580  kept
s_axis_tdata[193]  east   M4     249.114  282.156  224.166  282.156  kept
s_axis_tdata[82]   east   M4     249.114  282.348  224.166  282.348  kept
s_axis_tdata[14]   east   M4     249.114  282.444  224.166  282.444  kept
s_axis_tdata[23]   east   M4     249.114  282.540  224.166  282.540  kept
s_axis_tdata[387]  east   M4     249.114  282.732  224.166  282.732  kept
s_axis_tdata[21]   east   M4     249.114  282.828  224.166  282.828  kept
s_axis_tdata[25]   east   M4     249.114  283.212  224.166  283.212  kept
s_axis_tdata[18]   east   M4     249.114  283.308  224.166  283.308  kept
s_axis_tdata[386]  east   M4     249.114  283.404  224.166  283.404  kept
s_axis_tdata[143]  east   M4     249.114  284.844  224.166  284.844  kept
s_axis_tdata[201]  east   M4     249.114  284.940  224.166  284.940  kept
s_axis_tdata[197]  east   M4     249.114  285.132  224.166  285.132  kept
s_axis_tdata[6]    east   M4     249.114  285.228  224.166  285.228  kept
s_axis_tdata[194]  east   M4     249.114  285.324  224.166  285.324  kept
s_axis_tdata[84]   east   M4     249.114  285.420  224.166  285.420  kept
s_axis_tdata[12]   east   M4     249.114  285.996  224.166  285.996  kept
s_axis_tdata[95]   east   M4     249.114  286.380  224.166  286.380  kept
s_axis_tdata[208]  east   M4     249.114  286.476  224.166  286.476  kept
s_axis_tdata[0]    east   M4     249.114  286.764  224.166  286.764  kept
s_axis_tdata[19]   east   M4     249.114  287.052  224.166  287.052  kept
s_axis_tdata[77]   east   M4     249.114  287.244  224.166  287.244  kept
s_axis_tdata[64]   east   M4     249.114  287.340  224.166  287.340  kept
s_axis_tdata[207]  east   M4     249.114  287.436  224.166  287.436  kept
s_axis_tdata[146]  east   M4     249.114  287.532  224.166  287.532  kept
s_axis_tdata[13]   east   M4     249.114  287.628  224.166  287.628  kept
s_axis_tdata[15]   east   M4     249.114  288.396  224.166  288.396  kept
s_axis_tdata[327]  east   M4     249.114  288.780  224.166  288.780  kept
s_axis_tdata[321]  east   M4     249.114  289.356  224.166  289.356  kept
s_axis_tdata[17]   east   M4     249.114  289.452  224.166  289.452  kept
s_axis_tdata[24]   east   M4     249.114  289.932  224.166  289.932  kept
s_axis_tdata[322]  east   M4     249.114  290.028  224.166  290.028  kept
s_axis_tdata[325]  east   M4     249.114  290.124  224.166  290.124  kept
s_axis_tdata[16]   east   M4     249.114  290.220  224.166  290.220  kept
s_axis_tdata[147]  east   M4     249.114  290.604  224.166  290.604  kept
s_axis_tdata[152]  east   M4     249.114  291.084  224.166  291.084  kept
s_axis_tdata[324]  east   M4     249.114  291.372  224.166  291.372  kept
s_axis_tdata[83]   east   M4     249.114  291.564  224.166  291.564  kept
s_axis_tdata[326]  east   M4     249.114  291.660  224.166  291.660  kept
s_axis_tdata[323]  east   M4     249.114  291.852  224.166  291.852  kept
s_axis_tdata[22]   east   M4     249.114  292.236  224.166  292.236  kept
s_axis_tdata[328]  east   M4     249.114  293.292  224.166  293.292  kept
s_axis_tdata[81]   east   M4     249.114  293.388  224.166  293.388  kept
s_axis_tdata[74]   east   M4     249.114  293.484  224.166  293.484  kept
s_axis_tdata[20]   east   M4     249.114  293.772  224.166  293.772  kept
s_axis_tdata[26]   east   M4     249.114  294.060  224.166  294.060  kept
s_axis_tdata[390]  east   M4     249.114  294.156  224.166  294.156  kept
s_axis_tdata[330]  east   M4     249.114  294.252  224.166  294.252  kept
s_axis_tdata[7]    east   M4     249.114  294.348  224.166  294.348  kept
s_axis_tdata[30]   east   M4     249.114  294.636  224.166  294.636  kept
s_axis_tdata[331]  east   M4     249.114  294.732  224.166  294.732  kept
s_axis_tdata[129]  east   M4     249.114  294.828  224.166  294.828  kept
s_axis_tdata[9]    east   M4     249.114  295.212  224.166  295.212  kept
s_axis_tdata[385]  east   M4     249.114  295.308  224.166  295.308  kept
s_axis_tdata[339]  east   M4     249.114  295.692  224.166  295.692  kept
s_axis_tdata[28]   east   M4     249.114  295.788  224.166  295.788  kept
s_axis_tdata[329]  east   M4     249.114  296.172  224.166  296.172  kept
s_axis_tdata[338]  east   M4     249.114  296.268  224.166  296.268  kept
s_axis_tdata[8]    east   M4     249.114  296.364  224.166  296.364  kept
s_axis_tdata[320]  east   M4     249.114  296.556  224.166  296.556  kept
s_axis_tdata[332]  east   M4     249.114  297.132  224.166  297.132  kept
s_axis_tdata[4]    east   M4     249.114  297.228  224.166  297.228  kept
s_axis_tkeep[17]   east   M4     249.114  297.324  224.166  297.324  kept
s_axis_tkeep[18]   east   M4     249.114  297.420  224.166  297.420  kept
s_axis_tkeep[16]   east   M4     249.114  297.516  224.166  297.516  kept
s_axis_tkeep[19]   east   M4     249.114  297.612  224.166  297.612  kept
s_axis_tdata[268]  east   M4     249.114  297.804  224.166  297.804  kept
s_axis_tdata[10]   east   M4     249.114  297.900  224.166  297.900  kept
s_axis_tdata[264]  east   M4     249.114  298.380  224.166  298.380  kept
s_axis_tdata[5]    east   M4     249.114  298.476  224.166  298.476  kept
s_axis_tdata[3]    east   M4     249.114  298.764  224.166  298.764  kept
s_axis_tkeep[22]   east   M4     249.114  298.860  224.166  298.860  kept
s_axis_tkeep[23]   east   M4     249.114  298.956  224.166  298.956  kept
s_axis_tkeep[20]   east   M4     249.114  299.052  224.166  299.052  kept
s_axis_tkeep[21]   east   M4     249.114  299.148  224.166  299.148  kept
s_axis_tdata[11]   east   M4     249.114  299.340  224.166  299.340  kept
s_axis_tdata[267]  east   M4     249.114  299.436  224.166  299.436  kept
s_axis_tdata[280]  east   M4     249.114  299.820  224.166  299.820  kept
s_axis_tdata[333]  east   M4     249.114  300.300  224.166  300.300  kept
s_axis_tkeep[24]   east   M4     249.114  300.396  224.166  300.396  kept
s_axis_tkeep[27]   east   M4     249.114  300.492  224.166  300.492  kept
s_axis_tdata[271]  east   M4     249.114  300.588  224.166  300.588  kept
s_axis_tkeep[25]   east   M4     249.114  300.684  224.166  300.684  kept
s_axis_tdata[336]  east   M4     249.114  300.780  224.166  300.780  kept
s_axis_tdata[274]  east   M4     249.114  300.876  224.166  300.876  kept
s_axis_tdata[1]    east   M4     249.114  300.972  224.166  300.972  kept
s_axis_tkeep[26]   east   M4     249.114  301.068  224.166  301.068  kept
s_axis_tkeep[30]   east   M4     249.114  301.164  224.166  301.164  kept
s_axis_tkeep[31]   east   M4     249.114  301.260  224.166  301.260  kept
s_axis_tkeep[28]   east   M4     249.114  301.356  224.166  301.356  kept
s_axis_tdata[2]    east   M4     249.114  301.452  224.166  301.452  kept
s_axis_tdata[337]  east   M4     249.114  301.548  224.166  301.548  kept
s_axis_tkeep[29]   east   M4     249.114  301.644  224.166  301.644  kept
s_axis_tdata[256]  east   M4     249.114  302.316  224.166  302.316  kept
s_axis_tdata[276]  east   M4     249.114  302.988  224.166  302.988  kept
s_axis_tkeep[51]   east   M4     249.114  303.180  224.166  303.180  kept
s_axis_tkeep[48]   east   M4     249.114  303.276  224.166  303.276  kept
s_axis_tkeep[49]   east   M4     249.114  303.372  224.166  303.372  kept
s_axis_tkeep[50]   east   M4     249.114  303.468  224.166  303.468  kept
s_axis_tdata[259]  east   M4     249.114  303.756  224.166  303.756  kept
s_axis_tdata[260]  east   M4     249.114  303.948  224.166  303.948  kept
s_axis_tdata[347]  east   M4     249.114  304.044  224.166  304.044  kept
s_axis_tkeep[54]   east   M4     249.114  304.140  224.166  304.140  kept
s_axis_tkeep[55]   east   M4     249.114  304.236  224.166  304.236  kept
s_axis_tkeep[52]   east   M4     249.114  304.332  224.166  304.332  kept
s_axis_tkeep[53]   east   M4     249.114  304.428  224.166  304.428  kept
s_axis_tdata[345]  east   M4     249.114  305.100  224.166  305.100  kept
s_axis_tdata[349]  east   M4     249.114  305.196  224.166  305.196  kept
s_axis_tkeep[41]   east   M4     249.114  305.292  224.166  305.292  kept
s_axis_tkeep[43]   east   M4     249.114  305.388  224.166  305.388  kept
s_axis_tkeep[42]   east   M4     249.114  305.484  224.166  305.484  kept
s_axis_tkeep[40]   east   M4     249.114  305.580  224.166  305.580  kept
s_axis_tdata[27]   east   M4     249.114  305.676  224.166  305.676  kept
s_axis_tdata[348]  east   M4     249.114  305.772  224.166  305.772  kept
s_axis_tdata[341]  east   M4     249.114  305.868  224.166  305.868  kept
s_axis_tdata[29]   east   M4     249.114  305.964  224.166  305.964  kept
s_axis_tdata[343]  east   M4     249.114  306.060  224.166  306.060  kept
s_axis_tdata[275]  east   M4     249.114  306.156  224.166  306.156  kept
s_axis_tkeep[46]   east   M4     249.114  306.252  224.166  306.252  kept
s_axis_tkeep[45]   east   M4     249.114  306.348  224.166  306.348  kept
s_axis_tkeep[44]   east   M4     249.114  306.444  224.166  306.444  kept
s_axis_tkeep[47]   east   M4     249.114  306.540  224.166  306.540  kept
s_axis_tdata[351]  east   M4     249.114  306.924  224.166  306.924  kept
s_axis_tdata[346]  east   M4     249.114  307.116  224.166  307.116  kept
s_axis_tdata[277]  east   M4     249.114  307.212  224.166  307.212  kept
s_axis_tdata[334]  east   M4     249.114  307.308  224.166  307.308  kept
s_axis_tkeep[33]   east   M4     249.114  307.404  224.166  307.404  kept
s_axis_tdata[263]  east   M4     249.114  307.500  224.166  307.500  kept
s_axis_tkeep[35]   east   M4     249.114  307.596  224.166  307.596  kept
s_axis_tkeep[34]   east   M4     249.114  307.692  224.166  307.692  kept
s_axis_tkeep[32]   east   M4     249.114  307.788  224.166  307.788  kept
s_axis_tdata[340]  east   M4     249.114  307.884  224.166  307.884  kept
s_axis_tdata[344]  east   M4     249.114  307.980  224.166  307.980  kept
s_axis_tdata[261]  east   M4     249.114  308.076  224.166  308.076  kept
s_axis_tkeep[39]   east   M4     249.114  308.172  224.166  308.172  kept
s_axis_tkeep[38]   east   M4     249.114  308.268  224.166  308.268  kept
s_axis_tkeep[37]   east   M4     249.114  308.364  224.166  308.364  kept
s_axis_tkeep[36]   east   M4     249.114  308.460  224.166  308.460  kept
s_axis_tdata[265]  east   M4     249.114  308.556  224.166  308.556  kept
s_axis_tdata[459]  east   M4     249.114  309.516  224.166  309.516  kept
s_axis_tkeep[6]    east   M4     249.114  309.612  224.166  309.612  kept
s_axis_tkeep[7]    east   M4     249.114  309.708  224.166  309.708  kept
s_axis_tkeep[5]    east   M4     249.114  309.804  224.166  309.804  kept
s_axis_tkeep[1]    east   M4     249.114  309.900  224.166  309.900  kept
s_axis_tkeep[4]    east   M4     249.114  309.996  224.166  309.996  kept
s_axis_tkeep[0]    east   M4     249.114  310.092  224.166  310.092  kept
s_axis_tkeep[2]    east   M4     249.114  310.284  224.166  310.284  kept
s_axis_tkeep[3]    east   M4     249.114  310.380  224.166  310.380  kept
s_axis_tdata[350]  east   M4     249.114  310.956  224.166  310.956  kept
s_axis_tdata[266]  east   M4     249.114  311.244  224.166  311.244  kept
s_axis_tdata[272]  east   M4     249.114  311.724  224.166  311.724  kept
s_axis_tkeep[63]   east   M4     249.114  311.820  224.166  311.820  kept
s_axis_tkeep[61]   east   M4     249.114  311.916  224.166  311.916  kept
s_axis_tkeep[60]   east   M4     249.114  312.012  224.166  312.012  kept
s_axis_tkeep[62]   east   M4     249.114  312.108  224.166  312.108  kept
s_axis_tdata[342]  east   M4     249.114  312.204  224.166  312.204  kept
s_axis_tkeep[59]   east   M4     249.114  312.300  224.166  312.300  kept
s_axis_tkeep[57]   east   M4     249.114  312.396  224.166  312.396  kept
s_axis_tkeep[58]   east   M4     249.114  312.492  224.166  312.492  kept
s_axis_tdata[335]  east   M4     249.114  312.588  224.166  312.588  kept
s_axis_tkeep[56]   east   M4     249.114  312.684  224.166  312.684  kept
s_axis_tdata[273]  east   M4     249.114  312.780  224.166  312.780  kept
s_axis_tdata[262]  east   M4     249.114  312.876  224.166  312.876  kept
s_axis_tdata[258]  east   M4     249.114  313.548  224.166  313.548  kept
s_axis_tkeep[14]   east   M4     249.114  314.220  224.166  314.220  kept
s_axis_tkeep[12]   east   M4     249.114  314.316  224.166  314.316  kept
s_axis_tkeep[13]   east   M4     249.114  314.412  224.166  314.412  kept
s_axis_tkeep[15]   east   M4     249.114  314.508  224.166  314.508  kept
s_axis_tdata[257]  east   M4     249.114  314.892  224.166  314.892  kept
s_axis_tkeep[8]    east   M4     249.114  315.564  224.166  315.564  kept
s_axis_tkeep[11]   east   M4     249.114  315.660  224.166  315.660  kept
s_axis_tkeep[10]   east   M4     249.114  315.756  224.166  315.756  kept
s_axis_tkeep[9]    east   M4     249.114  315.852  224.166  315.852  kept
s_axis_tdata[46]   east   M4     249.114  327.180  224.166  327.180  kept
s_axis_tdata[299]  east   M4     249.114  329.772  224.166  329.772  kept
s_axis_tdata[301]  east   M4     249.114  329.868  224.166  329.868  kept
s_axis_tdata[300]  east   M4     249.114  331.308  224.166  331.308  kept
s_axis_tdata[118]  east   M4     249.114  333.132  224.166  333.132  kept
s_axis_tdata[102]  east   M4     249.114  333.516  224.166  333.516  kept
s_axis_tdata[47]   east   M4     249.114  333.708  224.166  333.708  kept
s_axis_tdata[106]  east   M4     249.114  333.804  224.166  333.804  kept
s_axis_tdata[48]   east   M4     249.114  335.148  224.166  335.148  kept
s_axis_tdata[286]  east   M4     249.114  336.588  224.166  336.588  kept
s_axis_tdata[365]  east   M4     249.114  338.124  224.166  338.124  kept
s_axis_tdata[378]  east   M4     249.114  338.316  224.166  338.316  kept
s_axis_tdata[363]  east   M4     249.114  339.084  224.166  339.084  kept
s_axis_tdata[44]   east   M4     249.114  339.372  224.166  339.372  kept
s_axis_tdata[107]  east   M4     249.114  339.468  224.166  339.468  kept
s_axis_tdata[278]  east   M4     249.114  339.564  224.166  339.564  kept
s_axis_tdata[38]   east   M4     249.114  339.660  224.166  339.660  kept
s_axis_tdata[39]   east   M4     249.114  339.756  224.166  339.756  kept
s_axis_tdata[356]  east   M4     249.114  340.140  224.166  340.140  kept
s_axis_tdata[126]  east   M4     249.114  340.332  224.166  340.332  kept
s_axis_tdata[175]  east   M4     249.114  340.908  224.166  340.908  kept
s_axis_tdata[41]   east   M4     249.114  341.196  224.166  341.196  kept
s_axis_tdata[287]  east   M4     249.114  341.292  224.166  341.292  kept
s_axis_tdata[238]  east   M4     249.114  341.580  224.166  341.580  kept
s_axis_tdata[352]  east   M4     249.114  341.676  224.166  341.676  kept
s_axis_tdata[283]  east   M4     249.114  342.540  224.166  342.540  kept
s_axis_tdata[382]  east   M4     249.114  343.116  224.166  343.116  kept
s_axis_tdata[279]  east   M4     249.114  344.268  224.166  344.268  kept
s_axis_tdata[270]  east   M4     249.114  345.132  224.166  345.132  kept
s_axis_tdata[49]   east   M4     249.114  345.228  224.166  345.228  kept
s_axis_tdata[379]  east   M4     249.114  345.324  224.166  345.324  kept
s_axis_tdata[176]  east   M4     249.114  345.516  224.166  345.516  kept
s_axis_tdata[377]  east   M4     249.114  345.612  224.166  345.612  kept
s_axis_tdata[232]  east   M4     249.114  345.996  224.166  345.996  kept
s_axis_tdata[284]  east   M4     249.114  346.092  224.166  346.092  kept
s_axis_tdata[123]  east   M4     249.114  346.956  224.166  346.956  kept
s_axis_tdata[381]  east   M4     249.114  347.052  224.166  347.052  kept
s_axis_tdata[45]   east   M4     249.114  347.148  224.166  347.148  kept
s_axis_tdata[124]  east   M4     249.114  347.244  224.166  347.244  kept
s_axis_tdata[357]  east   M4     249.114  347.340  224.166  347.340  kept
s_axis_tdata[463]  east   M4     249.114  347.532  224.166  347.532  kept
s_axis_tdata[285]  east   M4     249.114  347.724  224.166  347.724  kept
s_axis_tdata[121]  east   M4     249.114  348.204  224.166  348.204  kept
s_axis_tdata[449]  east   M4     249.114  348.588  224.166  348.588  kept
s_axis_tdata[282]  east   M4     249.114  348.876  224.166  348.876  kept
s_axis_tdata[101]  east   M4     249.114  349.068  224.166  349.068  kept
s_axis_tdata[457]  east   M4     249.114  349.260  224.166  349.260  kept
s_axis_tdata[453]  east   M4     249.114  349.452  224.166  349.452  kept
s_axis_tdata[100]  east   M4     249.114  349.548  224.166  349.548  kept
s_axis_tdata[177]  east   M4     249.114  351.084  224.166  351.084  kept
s_axis_tdata[458]  east   M4     249.114  351.468  224.166  351.468  kept
s_axis_tdata[233]  east   M4     249.114  351.948  224.166  351.948  kept
s_axis_tdata[105]  east   M4     249.114  352.236  224.166  352.236  kept
s_axis_tdata[485]  east   M4     249.114  352.332  224.166  352.332  kept
s_axis_tdata[456]  east   M4     249.114  352.620  224.166  352.620  kept
s_axis_tdata[486]  east   M4     249.114  352.716  224.166  352.716  kept
s_axis_tdata[230]  east   M4     249.114  353.388  224.166  353.388  kept
s_axis_tdata[450]  east   M4     249.114  353.484  224.166  353.484  kept
s_axis_tdata[455]  east   M4     249.114  354.060  224.166  354.060  kept
s_axis_tdata[454]  east   M4     249.114  355.884  224.166  355.884  kept
s_axis_tdata[451]  east   M4     249.114  356.364  224.166  356.364  kept
s_axis_tdata[292]  east   M4     249.114  356.940  224.166  356.940  kept
s_axis_tdata[498]  east   M4     249.114  357.036  224.166  357.036  kept
s_axis_tdata[289]  east   M4     249.114  357.132  224.166  357.132  kept
s_axis_tdata[96]   east   M4     249.114  357.612  224.166  357.612  kept
s_axis_tdata[42]   east   M4     249.114  357.804  224.166  357.804  kept
s_axis_tdata[353]  east   M4     249.114  357.900  224.166  357.900  kept
s_axis_tdata[120]  east   M4     249.114  358.092  224.166  358.092  kept
s_axis_tdata[452]  east   M4     249.114  358.188  224.166  358.188  kept
s_axis_tdata[173]  east   M4     249.114  358.572  224.166  358.572  kept
s_axis_tdata[303]  east   M4     249.114  358.668  224.166  358.668  kept
s_axis_tdata[307]  east   M4     249.114  359.052  224.166  359.052  kept
s_axis_tdata[104]  east   M4     249.114  359.724  224.166  359.724  kept
s_axis_tdata[315]  east   M4     249.114  359.820  224.166  359.820  kept
s_axis_tdata[178]  east   M4     249.114  360.108  224.166  360.108  kept
s_axis_tdata[125]  east   M4     249.114  360.204  224.166  360.204  kept
s_axis_tdata[127]  east   M4     249.114  360.396  224.166  360.396  kept
s_axis_tdata[122]  east   M4     249.114  360.492  224.166  360.492  kept
s_axis_tdata[174]  east   M4     249.114  360.684  224.166  360.684  kept
s_axis_tdata[179]  east   M4     249.114  361.356  224.166  361.356  kept
s_axis_tdata[58]   east   M4     249.114  361.452  224.166  361.452  kept
s_axis_tdata[361]  east   M4     249.114  361.548  224.166  361.548  kept
s_axis_tdata[465]  east   M4     249.114  361.740  224.166  361.740  kept
s_axis_tdata[103]  east   M4     249.114  361.836  224.166  361.836  kept
s_axis_tdata[108]  east   M4     249.114  362.124  224.166  362.124  kept
s_axis_tdata[302]  east   M4     249.114  362.700  224.166  362.700  kept
s_axis_tdata[466]  east   M4     249.114  362.892  224.166  362.892  kept
s_axis_tdata[318]  east   M4     249.114  364.236  224.166  364.236  kept
s_axis_tdata[374]  east   M4     249.114  364.332  224.166  364.332  kept
s_axis_tdata[40]   east   M4     249.114  364.428  224.166  364.428  kept
s_axis_tdata[383]  east   M4     249.114  364.716  224.166  364.716  kept
s_axis_tdata[355]  east   M4     249.114  365.100  224.166  365.100  kept
s_axis_tdata[354]  east   M4     249.114  365.196  224.166  365.196  kept
s_axis_tdata[467]  east   M4     249.114  365.388  224.166  365.388  kept
s_axis_tdata[375]  east   M4     249.114  365.676  224.166  365.676  kept
s_axis_tdata[380]  east   M4     249.114  365.964  224.166  365.964  kept
s_axis_tdata[98]   east   M4     249.114  366.444  224.166  366.444  kept
s_axis_tdata[317]  east   M4     249.114  366.636  224.166  366.636  kept
s_axis_tdata[54]   east   M4     249.114  366.732  224.166  366.732  kept
s_axis_tdata[99]   east   M4     249.114  366.828  224.166  366.828  kept
s_axis_tdata[471]  east   M4     249.114  367.308  224.166  367.308  kept
s_axis_tdata[376]  east   M4     249.114  367.884  224.166  367.884  kept
s_axis_tdata[470]  east   M4     249.114  368.364  224.166  368.364  kept
s_axis_tdata[298]  east   M4     249.114  369.900  224.166  369.900  kept
s_axis_tdata[97]   east   M4     249.114  370.380  224.166  370.380  kept
s_axis_tdata[225]  east   M4     249.114  370.476  224.166  370.476  kept
s_axis_tdata[462]  east   M4     249.114  371.532  224.166  371.532  kept
s_axis_tdata[231]  east   M4     249.114  372.012  224.166  372.012  kept
s_axis_tdata[181]  east   M4     249.114  372.396  224.166  372.396  kept
s_axis_tdata[224]  east   M4     249.114  372.876  224.166  372.876  kept
s_axis_tdata[180]  east   M4     249.114  372.972  224.166  372.972  kept
s_axis_tdata[367]  east   M4     249.114  373.068  224.166  373.068  kept
s_axis_tdata[228]  east   M4     249.114  373.164  224.166  373.164  kept
s_axis_tdata[51]   east   M4     249.114  373.452  224.166  373.452  kept
s_axis_tdata[474]  east   M4     249.114  373.932  224.166  373.932  kept
s_axis_tdata[119]  east   M4     249.114  374.604  224.166  374.604  kept
s_axis_tdata[50]   east   M4     249.114  374.700  224.166  374.700  kept
s_axis_tdata[473]  east   M4     249.114  375.468  224.166  375.468  kept
s_axis_tdata[172]  east   M4     249.114  376.140  224.166  376.140  kept
s_axis_tdata[166]  east   M4     249.114  376.716  224.166  376.716  kept
s_axis_tdata[461]  east   M4     249.114  377.196  224.166  377.196  kept
s_axis_tdata[165]  east   M4     249.114  377.388  224.166  377.388  kept
s_axis_tdata[319]  east   M4     249.114  378.348  224.166  378.348  kept
s_axis_tdata[167]  east   M4     249.114  378.732  224.166  378.732  kept
s_axis_tdata[475]  east   M4     249.114  378.828  224.166  378.828  kept
s_axis_tdata[160]  east   M4     249.114  378.924  224.166  378.924  kept
s_axis_tdata[314]  east   M4     249.114  379.020  224.166  379.020  kept
s_axis_tdata[460]  east   M4     249.114  379.116  224.166  379.116  kept
s_axis_tdata[448]  east   M4     249.114  379.692  224.166  379.692  kept
s_axis_tdata[472]  east   M4     249.114  380.748  224.166  380.748  kept
s_axis_tdata[305]  east   M4     249.114  380.940  224.166  380.940  kept
s_axis_tdata[229]  east   M4     249.114  381.036  224.166  381.036  kept
s_axis_tdata[477]  east   M4     249.114  381.132  224.166  381.132  kept
s_axis_tdata[32]   east   M4     249.114  382.188  224.166  382.188  kept
s_axis_tdata[36]   east   M4     249.114  382.764  224.166  382.764  kept
s_axis_tdata[288]  east   M4     249.114  383.052  224.166  383.052  kept
s_axis_tdata[37]   east   M4     249.114  383.148  224.166  383.148  kept
s_axis_tdata[31]   east   M4     249.114  383.244  224.166  383.244  kept
s_axis_tdata[162]  east   M4     249.114  383.340  224.166  383.340  kept
s_axis_tdata[480]  east   M4     249.114  383.532  224.166  383.532  kept
s_axis_tdata[464]  east   M4     249.114  384.012  224.166  384.012  kept
s_axis_tdata[253]  east   M4     249.114  384.108  224.166  384.108  kept
s_axis_tdata[252]  east   M4     249.114  384.204  224.166  384.204  kept
s_axis_tdata[316]  east   M4     249.114  384.300  224.166  384.300  kept
s_axis_tdata[250]  east   M4     249.114  384.396  224.166  384.396  kept
s_axis_tdata[478]  east   M4     249.114  385.164  224.166  385.164  kept
s_axis_tdata[476]  east   M4     249.114  385.356  224.166  385.356  kept
s_axis_tdata[281]  east   M4     249.114  385.644  224.166  385.644  kept
s_axis_tdata[227]  east   M4     249.114  386.412  224.166  386.412  kept
s_axis_tdata[479]  east   M4     249.114  386.604  224.166  386.604  kept
s_axis_tdata[293]  east   M4     249.114  386.700  224.166  386.700  kept
s_axis_tdata[468]  east   M4     249.114  386.892  224.166  386.892  kept
s_axis_tdata[469]  east   M4     249.114  387.564  224.166  387.564  kept
s_axis_tdata[366]  east   M4     249.114  387.756  224.166  387.756  kept
s_axis_tdata[290]  east   M4     249.114  388.716  224.166  388.716  kept
s_axis_tdata[368]  east   M4     249.114  389.676  224.166  389.676  kept
s_axis_tdata[370]  east   M4     249.114  389.868  224.166  389.868  kept
s_axis_tdata[373]  east   M4     249.114  389.964  224.166  389.964  kept
s_axis_tdata[364]  east   M4     249.114  390.348  224.166  390.348  kept
s_axis_tdata[291]  east   M4     249.114  390.444  224.166  390.444  kept
s_axis_tdata[249]  east   M4     249.114  390.924  224.166  390.924  kept
s_axis_tdata[371]  east   M4     249.114  391.020  224.166  391.020  kept
s_axis_tdata[169]  east   M4     249.114  391.116  224.166  391.116  kept
s_axis_tdata[369]  east   M4     249.114  391.308  224.166  391.308  kept
s_axis_tdata[362]  east   M4     249.114  392.172  224.166  392.172  kept
s_axis_tdata[226]  east   M4     249.114  392.460  224.166  392.460  kept
s_axis_tdata[163]  east   M4     249.114  393.612  224.166  393.612  kept
s_axis_tdata[372]  east   M4     249.114  393.708  224.166  393.708  kept
s_axis_tdata[359]  east   M4     249.114  393.804  224.166  393.804  kept
s_axis_tdata[439]  east   M4     249.114  393.900  224.166  393.900  kept
s_axis_tdata[109]  east   M4     249.114  394.188  224.166  394.188  kept
s_axis_tdata[358]  east   M4     249.114  394.284  224.166  394.284  kept
s_axis_tdata[161]  east   M4     249.114  394.572  224.166  394.572  kept
s_axis_tdata[310]  east   M4     249.114  395.436  224.166  395.436  kept
s_axis_tdata[164]  east   M4     249.114  395.532  224.166  395.532  kept
s_axis_tdata[360]  east   M4     249.114  395.628  224.166  395.628  kept
s_axis_tdata[43]   east   M4     249.114  396.012  224.166  396.012  kept
s_axis_tdata[171]  east   M4     249.114  396.492  224.166  396.492  kept
s_axis_tdata[236]  east   M4     249.114  397.068  224.166  397.068  kept
s_axis_tdata[168]  east   M4     249.114  397.260  224.166  397.260  kept
s_axis_tdata[170]  east   M4     249.114  397.452  224.166  397.452  kept
s_axis_tdata[308]  east   M4     249.114  398.508  224.166  398.508  kept
s_axis_tdata[309]  east   M4     249.114  398.796  224.166  398.796  kept
s_axis_tdata[35]   east   M4     249.114  399.084  224.166  399.084  kept
s_axis_tdata[186]  east   M4     249.114  399.756  224.166  399.756  kept
s_axis_tdata[187]  east   M4     249.114  400.332  224.166  400.332  kept
s_axis_tdata[444]  east   M4     249.114  400.812  224.166  400.812  kept
s_axis_tdata[416]  east   M4     249.114  400.908  224.166  400.908  kept
s_axis_tdata[311]  east   M4     249.114  401.868  224.166  401.868  kept
s_axis_tdata[312]  east   M4     249.114  402.540  224.166  402.540  kept
s_axis_tdata[445]  east   M4     249.114  402.636  224.166  402.636  kept
s_axis_tdata[145]  east   M4     249.114  402.924  224.166  402.924  kept
s_axis_tdata[488]  east   M4     249.114  404.844  224.166  404.844  kept
s_axis_tdata[420]  east   M4     249.114  405.420  224.166  405.420  kept
s_axis_tdata[304]  east   M4     249.114  405.612  224.166  405.612  kept
s_axis_tdata[438]  east   M4     249.114  405.708  224.166  405.708  kept
s_axis_tdata[269]  east   M4     249.114  405.996  224.166  405.996  kept
s_axis_tdata[313]  east   M4     249.114  406.092  224.166  406.092  kept
s_axis_tdata[115]  east   M4     249.114  406.188  224.166  406.188  kept
s_axis_tdata[492]  east   M4     249.114  406.284  224.166  406.284  kept
s_axis_tdata[34]   east   M4     249.114  406.572  224.166  406.572  kept
s_axis_tdata[182]  east   M4     249.114  406.764  224.166  406.764  kept
s_axis_tdata[421]  east   M4     249.114  407.052  224.166  407.052  kept
s_axis_tdata[297]  east   M4     249.114  407.244  224.166  407.244  kept
s_axis_tdata[235]  east   M4     249.114  407.340  224.166  407.340  kept
s_axis_tdata[499]  east   M4     249.114  407.436  224.166  407.436  kept
s_axis_tdata[496]  east   M4     249.114  407.532  224.166  407.532  kept
s_axis_tdata[440]  east   M4     249.114  407.724  224.166  407.724  kept
s_axis_tdata[52]   east   M4     249.114  407.820  224.166  407.820  kept
s_axis_tdata[295]  east   M4     249.114  409.164  224.166  409.164  kept
s_axis_tdata[294]  east   M4     249.114  409.356  224.166  409.356  kept
s_axis_tdata[234]  east   M4     249.114  409.452  224.166  409.452  kept
s_axis_tdata[247]  east   M4     249.114  409.644  224.166  409.644  kept
s_axis_tdata[251]  east   M4     249.114  410.028  224.166  410.028  kept
s_axis_tdata[183]  east   M4     249.114  410.124  224.166  410.124  kept
s_axis_tdata[424]  east   M4     249.114  410.220  224.166  410.220  kept
s_axis_tdata[430]  east   M4     249.114  411.276  224.166  411.276  kept
s_axis_tdata[246]  east   M4     249.114  411.756  224.166  411.756  kept
s_axis_tdata[63]   east   M4     249.114  411.852  224.166  411.852  kept
s_axis_tdata[248]  east   M4     249.114  412.236  224.166  412.236  kept
s_axis_tdata[33]   east   M4     249.114  412.428  224.166  412.428  kept
s_axis_tdata[434]  east   M4     249.114  412.716  224.166  412.716  kept
s_axis_tdata[437]  east   M4     249.114  413.484  224.166  413.484  kept
s_axis_tdata[306]  east   M4     249.114  413.580  224.166  413.580  kept
s_axis_tdata[441]  east   M4     249.114  413.676  224.166  413.676  kept
s_axis_tdata[55]   east   M4     249.114  414.060  224.166  414.060  kept
s_axis_tdata[510]  east   M4     249.114  414.156  224.166  414.156  kept
s_axis_tdata[254]  east   M4     249.114  414.636  224.166  414.636  kept
s_axis_tdata[110]  east   M4     249.114  414.732  224.166  414.732  kept
s_axis_tdata[189]  east   M4     249.114  414.828  224.166  414.828  kept
s_axis_tdata[116]  east   M4     249.114  415.500  224.166  415.500  kept
s_axis_tdata[255]  east   M4     249.114  415.788  224.166  415.788  kept
s_axis_tdata[113]  east   M4     249.114  415.980  224.166  415.980  kept
s_axis_tdata[296]  east   M4     249.114  416.364  224.166  416.364  kept
s_axis_tdata[57]   east   M4     249.114  416.460  224.166  416.460  kept
s_axis_tdata[184]  east   M4     249.114  416.556  224.166  416.556  kept
s_axis_tdata[188]  east   M4     249.114  417.036  224.166  417.036  kept
s_axis_tdata[487]  east   M4     249.114  417.708  224.166  417.708  kept
s_axis_tdata[114]  east   M4     249.114  417.804  224.166  417.804  kept
s_axis_tdata[443]  east   M4     249.114  417.996  224.166  417.996  kept
s_axis_tdata[111]  east   M4     249.114  418.284  224.166  418.284  kept
s_axis_tdata[62]   east   M4     249.114  418.476  224.166  418.476  kept
s_axis_tdata[112]  east   M4     249.114  418.668  224.166  418.668  kept
s_axis_tdata[117]  east   M4     249.114  418.860  224.166  418.860  kept
s_axis_tdata[428]  east   M4     249.114  418.956  224.166  418.956  kept
s_axis_tdata[481]  east   M4     249.114  419.148  224.166  419.148  kept
s_axis_tdata[494]  east   M4     249.114  419.532  224.166  419.532  kept
s_axis_tdata[185]  east   M4     249.114  419.724  224.166  419.724  kept
s_axis_tdata[442]  east   M4     249.114  419.916  224.166  419.916  kept
s_axis_tdata[503]  east   M4     249.114  420.012  224.166  420.012  kept
s_axis_tdata[502]  east   M4     249.114  420.108  224.166  420.108  kept
s_axis_tdata[489]  east   M4     249.114  420.204  224.166  420.204  kept
s_axis_tdata[447]  east   M4     249.114  420.300  224.166  420.300  kept
s_axis_tdata[53]   east   M4     249.114  420.396  224.166  420.396  kept
s_axis_tdata[237]  east   M4     249.114  420.876  224.166  420.876  kept
s_axis_tdata[56]   east   M4     249.114  420.972  224.166  420.972  kept
s_axis_tdata[423]  east   M4     249.114  421.164  224.166  421.164  kept
s_axis_tdata[509]  east   M4     249.114  421.260  224.166  421.260  kept
s_axis_tdata[422]  east   M4     249.114  421.356  224.166  421.356  kept
s_axis_tdata[507]  east   M4     249.114  421.644  224.166  421.644  kept
s_axis_tdata[433]  east   M4     249.114  422.124  224.166  422.124  kept
s_axis_tdata[417]  east   M4     249.114  422.796  224.166  422.796  kept
s_axis_tdata[245]  east   M4     249.114  422.988  224.166  422.988  kept
s_axis_tdata[419]  east   M4     249.114  423.564  224.166  423.564  kept
s_axis_tdata[432]  east   M4     249.114  423.660  224.166  423.660  kept
s_axis_tdata[491]  east   M4     249.114  424.044  224.166  424.044  kept
s_axis_tdata[446]  east   M4     249.114  424.140  224.166  424.140  kept
s_axis_tdata[493]  east   M4     249.114  424.236  224.166  424.236  kept
s_axis_tdata[504]  east   M4     249.114  424.428  224.166  424.428  kept
s_axis_tdata[431]  east   M4     249.114  424.524  224.166  424.524  kept
s_axis_tdata[425]  east   M4     249.114  424.620  224.166  424.620  kept
s_axis_tdata[436]  east   M4     249.114  425.196  224.166  425.196  kept
s_axis_tdata[511]  east   M4     249.114  425.292  224.166  425.292  kept
s_axis_tdata[490]  east   M4     249.114  425.388  224.166  425.388  kept
s_axis_tdata[418]  east   M4     249.114  425.484  224.166  425.484  kept
s_axis_tdata[506]  east   M4     249.114  426.732  224.166  426.732  kept
s_axis_tdata[427]  east   M4     249.114  426.828  224.166  426.828  kept
s_axis_tdata[495]  east   M4     249.114  427.212  224.166  427.212  kept
s_axis_tdata[505]  east   M4     249.114  427.308  224.166  427.308  kept
s_axis_tdata[190]  east   M4     249.114  427.500  224.166  427.500  kept
s_axis_tdata[191]  east   M4     249.114  427.884  224.166  427.884  kept
s_axis_tdata[435]  east   M4     249.114  428.844  224.166  428.844  kept
s_axis_tdata[240]  east   M4     249.114  428.940  224.166  428.940  kept
s_axis_tdata[508]  east   M4     249.114  429.228  224.166  429.228  kept
s_axis_tdata[241]  east   M4     249.114  429.324  224.166  429.324  kept
s_axis_tdata[500]  east   M4     249.114  429.900  224.166  429.900  kept
s_axis_tdata[426]  east   M4     249.114  429.996  224.166  429.996  kept
s_axis_tdata[429]  east   M4     249.114  430.092  224.166  430.092  kept
s_axis_tdata[61]   east   M4     249.114  430.188  224.166  430.188  kept
s_axis_tdata[239]  east   M4     249.114  430.284  224.166  430.284  kept
s_axis_tdata[60]   east   M4     249.114  430.380  224.166  430.380  kept
s_axis_tdata[59]   east   M4     249.114  430.476  224.166  430.476  kept
s_axis_tdata[483]  east   M4     249.114  430.572  224.166  430.572  kept
s_axis_tdata[501]  east   M4     249.114  430.668  224.166  430.668  kept
s_axis_tdata[484]  east   M4     249.114  430.764  224.166  430.764  kept
s_axis_tdata[497]  east   M4     249.114  430.860  224.166  430.860  kept
s_axis_tdata[482]  east   M4     249.114  430.956  224.166  430.956  kept
s_axis_tdata[242]  east   M4     249.114  431.052  224.166  431.052  kept
s_axis_tdata[244]  east   M4     249.114  431.148  224.166  431.148  kept
s_axis_tdata[243]  east   M4     249.114  431.244  224.166  431.244  kept
s_axis_tdata[206]  east   M4     249.114  431.340  224.166  431.340  kept
=================  =====  =====  =======  =======  =======  =======  ====
