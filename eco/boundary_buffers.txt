# ports that get a buffer at their pin, and its cell
# The boundary check found these ports' boundary cells more than 50 um from their pins, or sharing their nets, on
# release 1.0's routed database (run C1). Each listed port has a run of fill within 50 um of its pin where no routed
# Metal2 wire of a net that the ECO keeps covers the new cell's pins. The 17 inputs added last take the narrowest
# buffer, sg13g2_buf_1 (four sites), with which the fourth placement attempt placed them; with sg13g2_buf_2 on
# every input the same placement placed 12 of the 42 ports left over from the first list, not 18 (the ECO record,
# Placement). Left out,
# since no such place is left within 50 um of their pins once these are placed (port registers, hold cells and
# input buffers take up the rows there):
#  sample_data[2] sample_data[7] sample_data[9] sample_data[13] sample_data[15] sample_data[23] sample_data[26]
#  sample_data[28] sample_data[30] sample_data[40] sample_data[47] sample_data[49] sample_data[53] sample_data[54]
#  sample_data[55] sample_data[59] sample_valid tap_data[5] tap_data[16] tap_data[20] tap_data[21] tap_data[23]
#  tap_ready tap_valid
result_data[0]   sg13g2_buf_4
result_data[1]   sg13g2_buf_4
result_data[2]   sg13g2_buf_4
result_data[3]   sg13g2_buf_4
result_data[4]   sg13g2_buf_4
result_data[5]   sg13g2_buf_4
result_data[6]   sg13g2_buf_4
result_data[7]   sg13g2_buf_4
result_data[8]   sg13g2_buf_4
result_data[9]   sg13g2_buf_4
result_data[10]  sg13g2_buf_4
result_data[11]  sg13g2_buf_4
result_data[12]  sg13g2_buf_4
result_data[13]  sg13g2_buf_4
result_data[14]  sg13g2_buf_4
result_data[15]  sg13g2_buf_4
result_data[16]  sg13g2_buf_4
result_data[17]  sg13g2_buf_4
result_data[18]  sg13g2_buf_4
result_data[19]  sg13g2_buf_4
result_data[20]  sg13g2_buf_4
result_data[21]  sg13g2_buf_4
result_data[22]  sg13g2_buf_4
result_data[23]  sg13g2_buf_4
result_data[24]  sg13g2_buf_4
result_data[25]  sg13g2_buf_4
result_data[26]  sg13g2_buf_4
result_data[27]  sg13g2_buf_4
result_data[28]  sg13g2_buf_4
result_data[29]  sg13g2_buf_4
result_data[30]  sg13g2_buf_4
result_data[31]  sg13g2_buf_4
result_last      sg13g2_buf_4
result_valid     sg13g2_buf_4
rst_core_n       sg13g2_buf_2
sts_data[8]      sg13g2_buf_2
sts_data[10]     sg13g2_buf_2
sts_data[11]     sg13g2_buf_2
sts_data[12]     sg13g2_buf_2
sts_data[13]     sg13g2_buf_2
sts_data[14]     sg13g2_buf_2
sts_data[15]     sg13g2_buf_2
sts_last         sg13g2_buf_2
tap_data[13]     sg13g2_buf_2
tap_data[14]     sg13g2_buf_2
tap_data[15]     sg13g2_buf_2
tap_data[18]     sg13g2_buf_2
tap_data[24]     sg13g2_buf_2
tap_data[25]     sg13g2_buf_2
tap_data[31]     sg13g2_buf_2
tap_first        sg13g2_buf_2
rst_fe_n         sg13g2_buf_1
sample_data[12]  sg13g2_buf_1
sample_data[14]  sg13g2_buf_1
sample_data[25]  sg13g2_buf_1
sample_data[31]  sg13g2_buf_1
sample_data[42]  sg13g2_buf_1
sample_data[57]  sg13g2_buf_1
sample_data[60]  sg13g2_buf_1
sample_data[61]  sg13g2_buf_1
sample_data[62]  sg13g2_buf_1
sample_last      sg13g2_buf_1
tap_data[12]     sg13g2_buf_1
tap_data[26]     sg13g2_buf_1
tap_data[27]     sg13g2_buf_1
tap_data[28]     sg13g2_buf_1
tap_data[29]     sg13g2_buf_1
tap_data[30]     sg13g2_buf_1
sample_ready     sg13g2_buf_2
