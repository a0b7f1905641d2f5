# macros, scan, crossings and feed points, shared by both speed grades

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops after synthesis and stitches the chains after placement, so scan_in and scan_out are rewired there"

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray_q", "u_sample_fifo.rd_gray_q"]
reason = "FIFO pointers in Gray code, one bit changes a step, each bit registered and then taken by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.clear_req_q", "u_sample_fifo.clear_ack_q", "u_sample_fifo.rd_alive_q"]
reason = "clear handshake and read-side alive level, each a register held until the other side answers through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_entry[*].data_q"]
to = ["u_sample_fifo.head_data_q"]
reason = "FIFO words, written in clk_fe and loaded into the head register only after the synchronised write pointer shows them"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_fe_n"]
to = ["u_fe_reset_seen_sync.stage1_q"]
modes = ["func"]
reason = "the front-end reset pin, seen in clk_core through a two-flop synchroniser as the abort cause fe_reset_seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through the two-flop reset synchronisers; rst_core_n also resets the FIFO write side through the clk_fe synchroniser"

# feed points
# The chip's TopMetal2 straps cross the block's TopMetal1 straps at these points, with the pitch and rows that the
# integration notes assume. They follow the grid as built, so a new outline may need them moved.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 150.0], ["TopMetal1", 137.08, 150.0], ["TopMetal1", 212.68, 150.0], ["TopMetal1", 288.28, 150.0], ["TopMetal1", 363.88, 150.0],
  ["TopMetal1", 439.48, 150.0], ["TopMetal1", 515.08, 150.0], ["TopMetal1", 590.68, 150.0], ["TopMetal1", 666.28, 150.0], ["TopMetal1", 741.88, 150.0],
  ["TopMetal1", 817.48, 150.0], ["TopMetal1", 893.08, 150.0], ["TopMetal1", 968.68, 150.0], ["TopMetal1", 1044.28, 150.0], ["TopMetal1", 1119.88, 150.0],
  ["TopMetal1", 1195.48, 150.0], ["TopMetal1", 1271.08, 150.0], ["TopMetal1", 1346.68, 150.0], ["TopMetal1", 1422.28, 150.0], ["TopMetal1", 1497.88, 150.0],
  ["TopMetal1", 1573.48, 150.0], ["TopMetal1", 1649.08, 150.0],
  ["TopMetal1", 61.48, 450.0], ["TopMetal1", 137.08, 450.0], ["TopMetal1", 212.68, 450.0], ["TopMetal1", 288.28, 450.0], ["TopMetal1", 363.88, 450.0],
  ["TopMetal1", 439.48, 450.0], ["TopMetal1", 515.08, 450.0], ["TopMetal1", 590.68, 450.0], ["TopMetal1", 666.28, 450.0], ["TopMetal1", 741.88, 450.0],
  ["TopMetal1", 817.48, 450.0], ["TopMetal1", 893.08, 450.0], ["TopMetal1", 968.68, 450.0], ["TopMetal1", 1044.28, 450.0], ["TopMetal1", 1119.88, 450.0],
  ["TopMetal1", 1195.48, 450.0], ["TopMetal1", 1271.08, 450.0], ["TopMetal1", 1346.68, 450.0], ["TopMetal1", 1422.28, 450.0], ["TopMetal1", 1497.88, 450.0],
  ["TopMetal1", 1573.48, 450.0], ["TopMetal1", 1649.08, 450.0],
  ["TopMetal1", 61.48, 750.0], ["TopMetal1", 137.08, 750.0], ["TopMetal1", 212.68, 750.0], ["TopMetal1", 288.28, 750.0], ["TopMetal1", 363.88, 750.0],
  ["TopMetal1", 439.48, 750.0], ["TopMetal1", 515.08, 750.0], ["TopMetal1", 590.68, 750.0], ["TopMetal1", 666.28, 750.0], ["TopMetal1", 741.88, 750.0],
  ["TopMetal1", 817.48, 750.0], ["TopMetal1", 893.08, 750.0], ["TopMetal1", 968.68, 750.0], ["TopMetal1", 1044.28, 750.0], ["TopMetal1", 1119.88, 750.0],
  ["TopMetal1", 1195.48, 750.0], ["TopMetal1", 1271.08, 750.0], ["TopMetal1", 1346.68, 750.0], ["TopMetal1", 1422.28, 750.0], ["TopMetal1", 1497.88, 750.0],
  ["TopMetal1", 1573.48, 750.0], ["TopMetal1", 1649.08, 750.0],
  ["TopMetal1", 61.48, 1050.0], ["TopMetal1", 137.08, 1050.0], ["TopMetal1", 212.68, 1050.0], ["TopMetal1", 288.28, 1050.0], ["TopMetal1", 363.88, 1050.0],
  ["TopMetal1", 439.48, 1050.0], ["TopMetal1", 515.08, 1050.0], ["TopMetal1", 590.68, 1050.0], ["TopMetal1", 666.28, 1050.0], ["TopMetal1", 741.88, 1050.0],
  ["TopMetal1", 817.48, 1050.0], ["TopMetal1", 893.08, 1050.0], ["TopMetal1", 968.68, 1050.0], ["TopMetal1", 1044.28, 1050.0], ["TopMetal1", 1119.88, 1050.0],
  ["TopMetal1", 1195.48, 1050.0], ["TopMetal1", 1271.08, 1050.0], ["TopMetal1", 1346.68, 1050.0], ["TopMetal1", 1422.28, 1050.0], ["TopMetal1", 1497.88, 1050.0],
  ["TopMetal1", 1573.48, 1050.0], ["TopMetal1", 1649.08, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 300.0], ["TopMetal1", 99.28, 300.0], ["TopMetal1", 174.88, 300.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 326.08, 300.0],
  ["TopMetal1", 401.68, 300.0], ["TopMetal1", 477.28, 300.0], ["TopMetal1", 552.88, 300.0], ["TopMetal1", 628.48, 300.0], ["TopMetal1", 704.08, 300.0],
  ["TopMetal1", 779.68, 300.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 1006.48, 300.0], ["TopMetal1", 1082.08, 300.0],
  ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1460.08, 300.0],
  ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1611.28, 300.0], ["TopMetal1", 1686.88, 300.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0],
  ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0],
  ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0],
  ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0],
  ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0],
  ["TopMetal1", 23.68, 900.0], ["TopMetal1", 99.28, 900.0], ["TopMetal1", 174.88, 900.0], ["TopMetal1", 250.48, 900.0], ["TopMetal1", 326.08, 900.0],
  ["TopMetal1", 401.68, 900.0], ["TopMetal1", 477.28, 900.0], ["TopMetal1", 552.88, 900.0], ["TopMetal1", 628.48, 900.0], ["TopMetal1", 704.08, 900.0],
  ["TopMetal1", 779.68, 900.0], ["TopMetal1", 855.28, 900.0], ["TopMetal1", 930.88, 900.0], ["TopMetal1", 1006.48, 900.0], ["TopMetal1", 1082.08, 900.0],
  ["TopMetal1", 1157.68, 900.0], ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1384.48, 900.0], ["TopMetal1", 1460.08, 900.0],
  ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1686.88, 900.0],
]
