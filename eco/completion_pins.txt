# Completion pins on the north edge, west to east
cpl_credit
cpl_valid
cpl_data[0]
cpl_data[1]
cpl_data[2]
cpl_data[3]
cpl_data[4]
cpl_data[5]
cpl_data[6]
cpl_data[7]
cpl_data[8]
cpl_data[9]
cpl_data[10]
cpl_data[11]
cpl_data[12]
cpl_data[13]
cpl_data[14]
cpl_data[15]
cpl_data[16]
cpl_data[17]
cpl_data[18]
cpl_data[19]
cpl_data[20]
cpl_data[21]
cpl_data[22]
cpl_data[23]
cpl_data[24]
cpl_data[25]
cpl_data[26]
cpl_data[27]
cpl_data[28]
cpl_data[29]
cpl_data[30]
cpl_data[31]
cpl_data[32]
cpl_data[33]
cpl_data[34]
cpl_data[35]
cpl_data[36]
cpl_data[37]
cpl_data[38]
cpl_data[39]
cpl_data[40]
cpl_data[41]
cpl_data[42]
cpl_data[43]
cpl_data[44]
cpl_data[45]
cpl_data[46]
cpl_data[47]
cpl_data[48]
cpl_data[49]
cpl_data[50]
cpl_data[51]
cpl_data[52]
cpl_data[53]
cpl_data[54]
cpl_data[55]
cpl_data[56]
cpl_data[57]
cpl_data[58]
cpl_data[59]
cpl_data[60]
cpl_data[61]
cpl_data[62]
cpl_data[63]
cpl_data[64]
cpl_data[65]
cpl_data[66]
cpl_data[67]
cpl_data[68]
cpl_data[69]
cpl_data[70]
cpl_data[71]
cpl_data[72]
cpl_data[73]
cpl_data[74]
cpl_data[75]
cpl_data[76]
cpl_data[77]
cpl_data[78]
cpl_data[79]
