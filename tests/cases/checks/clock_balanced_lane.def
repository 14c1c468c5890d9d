# Balanced lane for the clock tree check: two branches of equal depth
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
COMPONENTS 46 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 40000 270 ) N ;
    - clock_buffer0_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - clock_buffer0_1 BUFx2_ASAP7_75t_R + PLACED ( 10000 4320 ) N ;
    - flop0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 16200 ) N ;
    - flop0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2600 16200 ) N ;
    - flop0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3200 16200 ) N ;
    - flop0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3800 16200 ) N ;
    - flop0_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4400 16200 ) N ;
    - flop0_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 16200 ) N ;
    - flop0_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 5600 16200 ) N ;
    - flop0_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 6200 16200 ) N ;
    - flop0_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 6800 16200 ) N ;
    - flop0_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 7399 16200 ) N ;
    - flop0_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 17280 ) N ;
    - flop0_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2600 17280 ) N ;
    - flop0_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3200 17280 ) N ;
    - flop0_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3800 17280 ) N ;
    - flop0_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4400 17280 ) N ;
    - flop0_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 17280 ) N ;
    - flop0_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 5600 17280 ) N ;
    - flop0_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 6200 17280 ) N ;
    - flop0_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 6800 17280 ) N ;
    - flop0_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 7399 17280 ) N ;
    - clock_buffer1_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - clock_buffer1_1 BUFx2_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - flop1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 16200 ) N ;
    - flop1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 22600 16200 ) N ;
    - flop1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 23200 16200 ) N ;
    - flop1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 23800 16200 ) N ;
    - flop1_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 24400 16200 ) N ;
    - flop1_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 16200 ) N ;
    - flop1_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 25600 16200 ) N ;
    - flop1_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 26200 16200 ) N ;
    - flop1_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 26800 16200 ) N ;
    - flop1_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 27400 16200 ) N ;
    - flop1_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 17280 ) N ;
    - flop1_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 22600 17280 ) N ;
    - flop1_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 23200 17280 ) N ;
    - flop1_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 23800 17280 ) N ;
    - flop1_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 24400 17280 ) N ;
    - flop1_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 17280 ) N ;
    - flop1_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 25600 17280 ) N ;
    - flop1_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 26200 17280 ) N ;
    - flop1_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 26800 17280 ) N ;
    - flop1_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 27400 17280 ) N ;
END COMPONENTS
PINS 365 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 1100 0 ) N ;
    - lane_id[0] + NET lane_id[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1200 0 ) N ;
    - lane_id[1] + NET lane_id[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1300 0 ) N ;
    - uop_valid + NET uop_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 1400 0 ) N ;
    - uop[0] + NET uop[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1500 0 ) N ;
    - uop[1] + NET uop[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1600 0 ) N ;
    - uop[2] + NET uop[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1700 0 ) N ;
    - uop[3] + NET uop[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1800 0 ) N ;
    - uop[4] + NET uop[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1900 0 ) N ;
    - uop[5] + NET uop[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2000 0 ) N ;
    - uop[6] + NET uop[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2100 0 ) N ;
    - uop[7] + NET uop[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2200 0 ) N ;
    - uop[8] + NET uop[8] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2300 0 ) N ;
    - uop[9] + NET uop[9] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2400 0 ) N ;
    - uop[10] + NET uop[10] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2500 0 ) N ;
    - uop[11] + NET uop[11] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2600 0 ) N ;
    - uop[12] + NET uop[12] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2700 0 ) N ;
    - uop[13] + NET uop[13] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2800 0 ) N ;
    - uop[14] + NET uop[14] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2900 0 ) N ;
    - uop[15] + NET uop[15] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3000 0 ) N ;
    - uop[16] + NET uop[16] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3100 0 ) N ;
    - uop[17] + NET uop[17] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3200 0 ) N ;
    - uop[18] + NET uop[18] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3300 0 ) N ;
    - uop[19] + NET uop[19] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3400 0 ) N ;
    - uop[20] + NET uop[20] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3500 0 ) N ;
    - uop[21] + NET uop[21] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3600 0 ) N ;
    - uop[22] + NET uop[22] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3700 0 ) N ;
    - uop[23] + NET uop[23] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3800 0 ) N ;
    - uop[24] + NET uop[24] + DIRECTION INPUT + USE SIGNAL + PLACED ( 3900 0 ) N ;
    - uop[25] + NET uop[25] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4000 0 ) N ;
    - uop[26] + NET uop[26] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4100 0 ) N ;
    - uop[27] + NET uop[27] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4200 0 ) N ;
    - uop[28] + NET uop[28] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4300 0 ) N ;
    - uop[29] + NET uop[29] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4400 0 ) N ;
    - uop[30] + NET uop[30] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4500 0 ) N ;
    - uop[31] + NET uop[31] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4600 0 ) N ;
    - uop[32] + NET uop[32] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4700 0 ) N ;
    - uop[33] + NET uop[33] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4800 0 ) N ;
    - uop[34] + NET uop[34] + DIRECTION INPUT + USE SIGNAL + PLACED ( 4900 0 ) N ;
    - uop[35] + NET uop[35] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5000 0 ) N ;
    - uop[36] + NET uop[36] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5100 0 ) N ;
    - uop[37] + NET uop[37] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5200 0 ) N ;
    - uop[38] + NET uop[38] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5300 0 ) N ;
    - uop[39] + NET uop[39] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5400 0 ) N ;
    - uop[40] + NET uop[40] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5500 0 ) N ;
    - uop[41] + NET uop[41] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5600 0 ) N ;
    - uop[42] + NET uop[42] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5700 0 ) N ;
    - uop[43] + NET uop[43] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5800 0 ) N ;
    - uop[44] + NET uop[44] + DIRECTION INPUT + USE SIGNAL + PLACED ( 5900 0 ) N ;
    - uop[45] + NET uop[45] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6000 0 ) N ;
    - uop[46] + NET uop[46] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6100 0 ) N ;
    - uop[47] + NET uop[47] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6200 0 ) N ;
    - uop[48] + NET uop[48] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6300 0 ) N ;
    - uop[49] + NET uop[49] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6400 0 ) N ;
    - uop[50] + NET uop[50] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6500 0 ) N ;
    - uop[51] + NET uop[51] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6600 0 ) N ;
    - uop[52] + NET uop[52] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6700 0 ) N ;
    - uop[53] + NET uop[53] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6800 0 ) N ;
    - uop[54] + NET uop[54] + DIRECTION INPUT + USE SIGNAL + PLACED ( 6900 0 ) N ;
    - uop[55] + NET uop[55] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7000 0 ) N ;
    - uop[56] + NET uop[56] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7100 0 ) N ;
    - uop[57] + NET uop[57] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7200 0 ) N ;
    - uop[58] + NET uop[58] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7300 0 ) N ;
    - uop[59] + NET uop[59] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7400 0 ) N ;
    - uop[60] + NET uop[60] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7500 0 ) N ;
    - uop[61] + NET uop[61] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7600 0 ) N ;
    - uop[62] + NET uop[62] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7700 0 ) N ;
    - uop[63] + NET uop[63] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7800 0 ) N ;
    - uop[64] + NET uop[64] + DIRECTION INPUT + USE SIGNAL + PLACED ( 7900 0 ) N ;
    - uop[65] + NET uop[65] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8000 0 ) N ;
    - uop[66] + NET uop[66] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8100 0 ) N ;
    - uop[67] + NET uop[67] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8200 0 ) N ;
    - uop[68] + NET uop[68] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8300 0 ) N ;
    - uop[69] + NET uop[69] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8400 0 ) N ;
    - uop[70] + NET uop[70] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8500 0 ) N ;
    - uop[71] + NET uop[71] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8600 0 ) N ;
    - uop[72] + NET uop[72] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8700 0 ) N ;
    - uop[73] + NET uop[73] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8800 0 ) N ;
    - uop[74] + NET uop[74] + DIRECTION INPUT + USE SIGNAL + PLACED ( 8900 0 ) N ;
    - uop[75] + NET uop[75] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9000 0 ) N ;
    - uop[76] + NET uop[76] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9100 0 ) N ;
    - uop[77] + NET uop[77] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9200 0 ) N ;
    - uop[78] + NET uop[78] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9300 0 ) N ;
    - uop[79] + NET uop[79] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9400 0 ) N ;
    - uop[80] + NET uop[80] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9500 0 ) N ;
    - uop[81] + NET uop[81] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9600 0 ) N ;
    - uop[82] + NET uop[82] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9700 0 ) N ;
    - uop[83] + NET uop[83] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9800 0 ) N ;
    - uop[84] + NET uop[84] + DIRECTION INPUT + USE SIGNAL + PLACED ( 9900 0 ) N ;
    - uop[85] + NET uop[85] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 0 ) N ;
    - uop[86] + NET uop[86] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10100 0 ) N ;
    - uop[87] + NET uop[87] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10200 0 ) N ;
    - uop[88] + NET uop[88] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10300 0 ) N ;
    - uop[89] + NET uop[89] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10400 0 ) N ;
    - uop[90] + NET uop[90] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10500 0 ) N ;
    - uop[91] + NET uop[91] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10600 0 ) N ;
    - uop[92] + NET uop[92] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10700 0 ) N ;
    - uop[93] + NET uop[93] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10800 0 ) N ;
    - uop[94] + NET uop[94] + DIRECTION INPUT + USE SIGNAL + PLACED ( 10900 0 ) N ;
    - uop[95] + NET uop[95] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11000 0 ) N ;
    - uop[96] + NET uop[96] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11100 0 ) N ;
    - uop[97] + NET uop[97] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11200 0 ) N ;
    - uop[98] + NET uop[98] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11300 0 ) N ;
    - uop[99] + NET uop[99] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11400 0 ) N ;
    - uop[100] + NET uop[100] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11500 0 ) N ;
    - uop[101] + NET uop[101] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11600 0 ) N ;
    - uop[102] + NET uop[102] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11700 0 ) N ;
    - uop[103] + NET uop[103] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11800 0 ) N ;
    - uop[104] + NET uop[104] + DIRECTION INPUT + USE SIGNAL + PLACED ( 11900 0 ) N ;
    - uop[105] + NET uop[105] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12000 0 ) N ;
    - uop[106] + NET uop[106] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12100 0 ) N ;
    - uop[107] + NET uop[107] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12200 0 ) N ;
    - uop[108] + NET uop[108] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12300 0 ) N ;
    - uop[109] + NET uop[109] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12400 0 ) N ;
    - uop[110] + NET uop[110] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12500 0 ) N ;
    - uop[111] + NET uop[111] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12600 0 ) N ;
    - uop[112] + NET uop[112] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12700 0 ) N ;
    - uop[113] + NET uop[113] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12800 0 ) N ;
    - uop[114] + NET uop[114] + DIRECTION INPUT + USE SIGNAL + PLACED ( 12900 0 ) N ;
    - uop[115] + NET uop[115] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13000 0 ) N ;
    - uop[116] + NET uop[116] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13100 0 ) N ;
    - uop[117] + NET uop[117] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13200 0 ) N ;
    - uop[118] + NET uop[118] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13300 0 ) N ;
    - uop[119] + NET uop[119] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13400 0 ) N ;
    - imp_valid + NET imp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 13500 0 ) N ;
    - imp_raw + NET imp_raw + DIRECTION INPUT + USE SIGNAL + PLACED ( 13600 0 ) N ;
    - imp_reg[0] + NET imp_reg[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13700 0 ) N ;
    - imp_reg[1] + NET imp_reg[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13800 0 ) N ;
    - imp_reg[2] + NET imp_reg[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 13900 0 ) N ;
    - imp_reg[3] + NET imp_reg[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14000 0 ) N ;
    - imp_reg[4] + NET imp_reg[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14100 0 ) N ;
    - imp_word[0] + NET imp_word[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14200 0 ) N ;
    - imp_word[1] + NET imp_word[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14300 0 ) N ;
    - imp_word[2] + NET imp_word[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14400 0 ) N ;
    - imp_word[3] + NET imp_word[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14500 0 ) N ;
    - imp_word[4] + NET imp_word[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14600 0 ) N ;
    - imp_data[0] + NET imp_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14700 0 ) N ;
    - imp_data[1] + NET imp_data[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14800 0 ) N ;
    - imp_data[2] + NET imp_data[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 14900 0 ) N ;
    - imp_data[3] + NET imp_data[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15000 0 ) N ;
    - imp_data[4] + NET imp_data[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15100 0 ) N ;
    - imp_data[5] + NET imp_data[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15200 0 ) N ;
    - imp_data[6] + NET imp_data[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15300 0 ) N ;
    - imp_data[7] + NET imp_data[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15400 0 ) N ;
    - imp_data[8] + NET imp_data[8] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15500 0 ) N ;
    - imp_data[9] + NET imp_data[9] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15600 0 ) N ;
    - imp_data[10] + NET imp_data[10] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15700 0 ) N ;
    - imp_data[11] + NET imp_data[11] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15800 0 ) N ;
    - imp_data[12] + NET imp_data[12] + DIRECTION INPUT + USE SIGNAL + PLACED ( 15900 0 ) N ;
    - imp_data[13] + NET imp_data[13] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16000 0 ) N ;
    - imp_data[14] + NET imp_data[14] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16100 0 ) N ;
    - imp_data[15] + NET imp_data[15] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16200 0 ) N ;
    - imp_data[16] + NET imp_data[16] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16300 0 ) N ;
    - imp_data[17] + NET imp_data[17] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16400 0 ) N ;
    - imp_data[18] + NET imp_data[18] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16500 0 ) N ;
    - imp_data[19] + NET imp_data[19] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16600 0 ) N ;
    - imp_data[20] + NET imp_data[20] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16700 0 ) N ;
    - imp_data[21] + NET imp_data[21] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16800 0 ) N ;
    - imp_data[22] + NET imp_data[22] + DIRECTION INPUT + USE SIGNAL + PLACED ( 16900 0 ) N ;
    - imp_data[23] + NET imp_data[23] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17000 0 ) N ;
    - imp_data[24] + NET imp_data[24] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17100 0 ) N ;
    - imp_data[25] + NET imp_data[25] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17200 0 ) N ;
    - imp_data[26] + NET imp_data[26] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17300 0 ) N ;
    - imp_data[27] + NET imp_data[27] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17400 0 ) N ;
    - imp_data[28] + NET imp_data[28] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17500 0 ) N ;
    - imp_data[29] + NET imp_data[29] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17600 0 ) N ;
    - imp_data[30] + NET imp_data[30] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17700 0 ) N ;
    - imp_data[31] + NET imp_data[31] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17800 0 ) N ;
    - imp_data[32] + NET imp_data[32] + DIRECTION INPUT + USE SIGNAL + PLACED ( 17900 0 ) N ;
    - imp_data[33] + NET imp_data[33] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18000 0 ) N ;
    - imp_data[34] + NET imp_data[34] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18100 0 ) N ;
    - imp_data[35] + NET imp_data[35] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18200 0 ) N ;
    - imp_data[36] + NET imp_data[36] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18300 0 ) N ;
    - imp_data[37] + NET imp_data[37] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18400 0 ) N ;
    - imp_data[38] + NET imp_data[38] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18500 0 ) N ;
    - imp_data[39] + NET imp_data[39] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18600 0 ) N ;
    - imp_data[40] + NET imp_data[40] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18700 0 ) N ;
    - imp_data[41] + NET imp_data[41] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18800 0 ) N ;
    - imp_data[42] + NET imp_data[42] + DIRECTION INPUT + USE SIGNAL + PLACED ( 18900 0 ) N ;
    - imp_data[43] + NET imp_data[43] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19000 0 ) N ;
    - imp_data[44] + NET imp_data[44] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19100 0 ) N ;
    - imp_data[45] + NET imp_data[45] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19200 0 ) N ;
    - imp_data[46] + NET imp_data[46] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19300 0 ) N ;
    - imp_data[47] + NET imp_data[47] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19400 0 ) N ;
    - imp_data[48] + NET imp_data[48] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19500 0 ) N ;
    - imp_data[49] + NET imp_data[49] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19600 0 ) N ;
    - imp_data[50] + NET imp_data[50] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19700 0 ) N ;
    - imp_data[51] + NET imp_data[51] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19800 0 ) N ;
    - imp_data[52] + NET imp_data[52] + DIRECTION INPUT + USE SIGNAL + PLACED ( 19900 0 ) N ;
    - imp_data[53] + NET imp_data[53] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
    - imp_data[54] + NET imp_data[54] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20100 0 ) N ;
    - imp_data[55] + NET imp_data[55] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20200 0 ) N ;
    - imp_data[56] + NET imp_data[56] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20300 0 ) N ;
    - imp_data[57] + NET imp_data[57] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20400 0 ) N ;
    - imp_data[58] + NET imp_data[58] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20500 0 ) N ;
    - imp_data[59] + NET imp_data[59] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20600 0 ) N ;
    - imp_data[60] + NET imp_data[60] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20700 0 ) N ;
    - imp_data[61] + NET imp_data[61] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20800 0 ) N ;
    - imp_data[62] + NET imp_data[62] + DIRECTION INPUT + USE SIGNAL + PLACED ( 20900 0 ) N ;
    - imp_data[63] + NET imp_data[63] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21000 0 ) N ;
    - exp_ready + NET exp_ready + DIRECTION INPUT + USE SIGNAL + PLACED ( 21100 0 ) N ;
    - spl_valid + NET spl_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 21200 0 ) N ;
    - spl_group[0] + NET spl_group[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21300 0 ) N ;
    - spl_group[1] + NET spl_group[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21400 0 ) N ;
    - spl_group[2] + NET spl_group[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21500 0 ) N ;
    - spl_half + NET spl_half + DIRECTION INPUT + USE SIGNAL + PLACED ( 21600 0 ) N ;
    - patience[0] + NET patience[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21700 0 ) N ;
    - patience[1] + NET patience[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21800 0 ) N ;
    - patience[2] + NET patience[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 21900 0 ) N ;
    - bist_start + NET bist_start + DIRECTION INPUT + USE SIGNAL + PLACED ( 22000 0 ) N ;
    - bist_bank[0] + NET bist_bank[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22100 0 ) N ;
    - bist_bank[1] + NET bist_bank[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22200 0 ) N ;
    - bist_bank[2] + NET bist_bank[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22300 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PLACED ( 22400 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 22500 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22600 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22700 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22800 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 22900 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23100 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23200 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23300 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23400 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PLACED ( 23500 0 ) N ;
    - uop_ready + NET uop_ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 23600 0 ) N ;
    - uop_retire + NET uop_retire + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 23700 0 ) N ;
    - lane_busy + NET lane_busy + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 23800 0 ) N ;
    - imp_ready + NET imp_ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 23900 0 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24000 0 ) N ;
    - exp_spill + NET exp_spill + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24100 0 ) N ;
    - exp_entry[0] + NET exp_entry[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24200 0 ) N ;
    - exp_entry[1] + NET exp_entry[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24300 0 ) N ;
    - exp_entry[2] + NET exp_entry[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24400 0 ) N ;
    - exp_entry[3] + NET exp_entry[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24500 0 ) N ;
    - exp_entry[4] + NET exp_entry[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24600 0 ) N ;
    - exp_entry[5] + NET exp_entry[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24700 0 ) N ;
    - exp_data[0] + NET exp_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24800 0 ) N ;
    - exp_data[1] + NET exp_data[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 24900 0 ) N ;
    - exp_data[2] + NET exp_data[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25000 0 ) N ;
    - exp_data[3] + NET exp_data[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25100 0 ) N ;
    - exp_data[4] + NET exp_data[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25200 0 ) N ;
    - exp_data[5] + NET exp_data[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25300 0 ) N ;
    - exp_data[6] + NET exp_data[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25400 0 ) N ;
    - exp_data[7] + NET exp_data[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25500 0 ) N ;
    - exp_data[8] + NET exp_data[8] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25600 0 ) N ;
    - exp_data[9] + NET exp_data[9] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25700 0 ) N ;
    - exp_data[10] + NET exp_data[10] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25800 0 ) N ;
    - exp_data[11] + NET exp_data[11] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25900 0 ) N ;
    - exp_data[12] + NET exp_data[12] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26000 0 ) N ;
    - exp_data[13] + NET exp_data[13] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26100 0 ) N ;
    - exp_data[14] + NET exp_data[14] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26200 0 ) N ;
    - exp_data[15] + NET exp_data[15] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26300 0 ) N ;
    - exp_data[16] + NET exp_data[16] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26400 0 ) N ;
    - exp_data[17] + NET exp_data[17] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26500 0 ) N ;
    - exp_data[18] + NET exp_data[18] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26600 0 ) N ;
    - exp_data[19] + NET exp_data[19] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26700 0 ) N ;
    - exp_data[20] + NET exp_data[20] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26800 0 ) N ;
    - exp_data[21] + NET exp_data[21] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 26900 0 ) N ;
    - exp_data[22] + NET exp_data[22] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27000 0 ) N ;
    - exp_data[23] + NET exp_data[23] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27100 0 ) N ;
    - exp_data[24] + NET exp_data[24] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27200 0 ) N ;
    - exp_data[25] + NET exp_data[25] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27300 0 ) N ;
    - exp_data[26] + NET exp_data[26] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27400 0 ) N ;
    - exp_data[27] + NET exp_data[27] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27500 0 ) N ;
    - exp_data[28] + NET exp_data[28] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27600 0 ) N ;
    - exp_data[29] + NET exp_data[29] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27700 0 ) N ;
    - exp_data[30] + NET exp_data[30] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27800 0 ) N ;
    - exp_data[31] + NET exp_data[31] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 27900 0 ) N ;
    - exp_data[32] + NET exp_data[32] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28000 0 ) N ;
    - exp_data[33] + NET exp_data[33] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28100 0 ) N ;
    - exp_data[34] + NET exp_data[34] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28200 0 ) N ;
    - exp_data[35] + NET exp_data[35] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28300 0 ) N ;
    - exp_data[36] + NET exp_data[36] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28400 0 ) N ;
    - exp_data[37] + NET exp_data[37] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28500 0 ) N ;
    - exp_data[38] + NET exp_data[38] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28600 0 ) N ;
    - exp_data[39] + NET exp_data[39] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28700 0 ) N ;
    - exp_data[40] + NET exp_data[40] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28800 0 ) N ;
    - exp_data[41] + NET exp_data[41] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 28900 0 ) N ;
    - exp_data[42] + NET exp_data[42] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29000 0 ) N ;
    - exp_data[43] + NET exp_data[43] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29100 0 ) N ;
    - exp_data[44] + NET exp_data[44] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29200 0 ) N ;
    - exp_data[45] + NET exp_data[45] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29300 0 ) N ;
    - exp_data[46] + NET exp_data[46] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29400 0 ) N ;
    - exp_data[47] + NET exp_data[47] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29500 0 ) N ;
    - exp_data[48] + NET exp_data[48] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29600 0 ) N ;
    - exp_data[49] + NET exp_data[49] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29700 0 ) N ;
    - exp_data[50] + NET exp_data[50] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29800 0 ) N ;
    - exp_data[51] + NET exp_data[51] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 29900 0 ) N ;
    - exp_data[52] + NET exp_data[52] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30000 0 ) N ;
    - exp_data[53] + NET exp_data[53] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30100 0 ) N ;
    - exp_data[54] + NET exp_data[54] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30200 0 ) N ;
    - exp_data[55] + NET exp_data[55] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30300 0 ) N ;
    - exp_data[56] + NET exp_data[56] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30400 0 ) N ;
    - exp_data[57] + NET exp_data[57] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30500 0 ) N ;
    - exp_data[58] + NET exp_data[58] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30600 0 ) N ;
    - exp_data[59] + NET exp_data[59] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30700 0 ) N ;
    - exp_data[60] + NET exp_data[60] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30800 0 ) N ;
    - exp_data[61] + NET exp_data[61] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30900 0 ) N ;
    - exp_data[62] + NET exp_data[62] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31000 0 ) N ;
    - exp_data[63] + NET exp_data[63] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31100 0 ) N ;
    - exp_bytes[0] + NET exp_bytes[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31200 0 ) N ;
    - exp_bytes[1] + NET exp_bytes[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31300 0 ) N ;
    - exp_bytes[2] + NET exp_bytes[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31400 0 ) N ;
    - exp_bytes[3] + NET exp_bytes[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31500 0 ) N ;
    - exp_bytes[4] + NET exp_bytes[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31600 0 ) N ;
    - exp_bytes[5] + NET exp_bytes[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31700 0 ) N ;
    - exp_bytes[6] + NET exp_bytes[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31800 0 ) N ;
    - exp_bytes[7] + NET exp_bytes[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 31900 0 ) N ;
    - spl_ready + NET spl_ready + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32000 0 ) N ;
    - scl_valid + NET scl_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32100 0 ) N ;
    - scl_data[0] + NET scl_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32200 0 ) N ;
    - scl_data[1] + NET scl_data[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32300 0 ) N ;
    - scl_data[2] + NET scl_data[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32400 0 ) N ;
    - scl_data[3] + NET scl_data[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32500 0 ) N ;
    - scl_data[4] + NET scl_data[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32600 0 ) N ;
    - scl_data[5] + NET scl_data[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32700 0 ) N ;
    - scl_data[6] + NET scl_data[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32800 0 ) N ;
    - scl_data[7] + NET scl_data[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 32900 0 ) N ;
    - scl_data[8] + NET scl_data[8] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33000 0 ) N ;
    - scl_data[9] + NET scl_data[9] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33100 0 ) N ;
    - scl_data[10] + NET scl_data[10] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33200 0 ) N ;
    - scl_data[11] + NET scl_data[11] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33300 0 ) N ;
    - scl_data[12] + NET scl_data[12] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33400 0 ) N ;
    - scl_data[13] + NET scl_data[13] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33500 0 ) N ;
    - scl_data[14] + NET scl_data[14] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33600 0 ) N ;
    - scl_data[15] + NET scl_data[15] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33700 0 ) N ;
    - scl_data[16] + NET scl_data[16] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33800 0 ) N ;
    - scl_data[17] + NET scl_data[17] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 33900 0 ) N ;
    - scl_data[18] + NET scl_data[18] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34000 0 ) N ;
    - scl_data[19] + NET scl_data[19] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34100 0 ) N ;
    - scl_data[20] + NET scl_data[20] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34200 0 ) N ;
    - scl_data[21] + NET scl_data[21] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34300 0 ) N ;
    - scl_data[22] + NET scl_data[22] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34400 0 ) N ;
    - scl_data[23] + NET scl_data[23] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34500 0 ) N ;
    - scl_data[24] + NET scl_data[24] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34600 0 ) N ;
    - scl_data[25] + NET scl_data[25] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34700 0 ) N ;
    - scl_data[26] + NET scl_data[26] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34800 0 ) N ;
    - scl_data[27] + NET scl_data[27] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 34900 0 ) N ;
    - scl_data[28] + NET scl_data[28] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35000 0 ) N ;
    - scl_data[29] + NET scl_data[29] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35100 0 ) N ;
    - scl_data[30] + NET scl_data[30] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35200 0 ) N ;
    - scl_data[31] + NET scl_data[31] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35300 0 ) N ;
    - fflags_set[0] + NET fflags_set[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35400 0 ) N ;
    - fflags_set[1] + NET fflags_set[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35500 0 ) N ;
    - fflags_set[2] + NET fflags_set[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35600 0 ) N ;
    - fflags_set[3] + NET fflags_set[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35700 0 ) N ;
    - fflags_set[4] + NET fflags_set[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35800 0 ) N ;
    - fma_issued[0] + NET fma_issued[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 35900 0 ) N ;
    - fma_issued[1] + NET fma_issued[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36000 0 ) N ;
    - fma_issued[2] + NET fma_issued[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36100 0 ) N ;
    - bist_busy + NET bist_busy + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36200 0 ) N ;
    - bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36300 0 ) N ;
    - bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36400 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36600 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36700 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36800 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 36900 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 37000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 37100 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 37200 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 37300 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 37400 0 ) N ;
END PINS
NETS 47 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_branch0_0 ( clock_buffer0_0 Y ) ( clock_buffer0_1 A ) + USE SIGNAL ;
    - clock_branch0_1 ( clock_buffer0_1 Y ) ( flop0_0 CLK ) ( flop0_1 CLK ) ( flop0_2 CLK ) ( flop0_3 CLK ) ( flop0_4 CLK ) ( flop0_5 CLK ) ( flop0_6 CLK ) ( flop0_7 CLK ) ( flop0_8 CLK ) ( flop0_9 CLK ) ( flop0_10 CLK ) ( flop0_11 CLK ) ( flop0_12 CLK ) ( flop0_13 CLK ) ( flop0_14 CLK ) ( flop0_15 CLK ) ( flop0_16 CLK ) ( flop0_17 CLK ) ( flop0_18 CLK ) ( flop0_19 CLK ) + USE SIGNAL ;
    - clock_branch1_0 ( clock_buffer1_0 Y ) ( clock_buffer1_1 A ) + USE SIGNAL ;
    - clock_branch1_1 ( clock_buffer1_1 Y ) ( flop1_0 CLK ) ( flop1_1 CLK ) ( flop1_2 CLK ) ( flop1_3 CLK ) ( flop1_4 CLK ) ( flop1_5 CLK ) ( flop1_6 CLK ) ( flop1_7 CLK ) ( flop1_8 CLK ) ( flop1_9 CLK ) ( flop1_10 CLK ) ( flop1_11 CLK ) ( flop1_12 CLK ) ( flop1_13 CLK ) ( flop1_14 CLK ) ( flop1_15 CLK ) ( flop1_16 CLK ) ( flop1_17 CLK ) ( flop1_18 CLK ) ( flop1_19 CLK ) + USE SIGNAL ;
    - clock_trunk ( clock_root Y ) ( clock_buffer0_0 A ) ( clock_buffer1_0 A ) + USE SIGNAL ;
    - q0_0 ( flop0_0 QN ) + USE SIGNAL ;
    - q0_1 ( flop0_1 QN ) + USE SIGNAL ;
    - q0_10 ( flop0_10 QN ) + USE SIGNAL ;
    - q0_11 ( flop0_11 QN ) + USE SIGNAL ;
    - q0_12 ( flop0_12 QN ) + USE SIGNAL ;
    - q0_13 ( flop0_13 QN ) + USE SIGNAL ;
    - q0_14 ( flop0_14 QN ) + USE SIGNAL ;
    - q0_15 ( flop0_15 QN ) + USE SIGNAL ;
    - q0_16 ( flop0_16 QN ) + USE SIGNAL ;
    - q0_17 ( flop0_17 QN ) + USE SIGNAL ;
    - q0_18 ( flop0_18 QN ) + USE SIGNAL ;
    - q0_19 ( flop0_19 QN ) + USE SIGNAL ;
    - q0_2 ( flop0_2 QN ) + USE SIGNAL ;
    - q0_3 ( flop0_3 QN ) + USE SIGNAL ;
    - q0_4 ( flop0_4 QN ) + USE SIGNAL ;
    - q0_5 ( flop0_5 QN ) + USE SIGNAL ;
    - q0_6 ( flop0_6 QN ) + USE SIGNAL ;
    - q0_7 ( flop0_7 QN ) + USE SIGNAL ;
    - q0_8 ( flop0_8 QN ) + USE SIGNAL ;
    - q0_9 ( flop0_9 QN ) + USE SIGNAL ;
    - q1_0 ( flop1_0 QN ) + USE SIGNAL ;
    - q1_1 ( flop1_1 QN ) + USE SIGNAL ;
    - q1_10 ( flop1_10 QN ) + USE SIGNAL ;
    - q1_11 ( flop1_11 QN ) + USE SIGNAL ;
    - q1_12 ( flop1_12 QN ) + USE SIGNAL ;
    - q1_13 ( flop1_13 QN ) + USE SIGNAL ;
    - q1_14 ( flop1_14 QN ) + USE SIGNAL ;
    - q1_15 ( flop1_15 QN ) + USE SIGNAL ;
    - q1_16 ( flop1_16 QN ) + USE SIGNAL ;
    - q1_17 ( flop1_17 QN ) + USE SIGNAL ;
    - q1_18 ( flop1_18 QN ) + USE SIGNAL ;
    - q1_19 ( flop1_19 QN ) + USE SIGNAL ;
    - q1_2 ( flop1_2 QN ) + USE SIGNAL ;
    - q1_3 ( flop1_3 QN ) + USE SIGNAL ;
    - q1_4 ( flop1_4 QN ) + USE SIGNAL ;
    - q1_5 ( flop1_5 QN ) + USE SIGNAL ;
    - q1_6 ( flop1_6 QN ) + USE SIGNAL ;
    - q1_7 ( flop1_7 QN ) + USE SIGNAL ;
    - q1_8 ( flop1_8 QN ) + USE SIGNAL ;
    - q1_9 ( flop1_9 QN ) + USE SIGNAL ;
    - tie_low ( tie L ) ( flop0_0 D ) ( flop0_1 D ) ( flop0_2 D ) ( flop0_3 D ) ( flop0_4 D ) ( flop0_5 D ) ( flop0_6 D ) ( flop0_7 D ) ( flop0_8 D ) ( flop0_9 D ) ( flop0_10 D ) ( flop0_11 D ) ( flop0_12 D ) ( flop0_13 D ) ( flop0_14 D ) ( flop0_15 D ) ( flop0_16 D ) ( flop0_17 D ) ( flop0_18 D ) ( flop0_19 D ) ( flop1_0 D ) ( flop1_1 D ) ( flop1_2 D ) ( flop1_3 D ) ( flop1_4 D ) ( flop1_5 D ) ( flop1_6 D ) ( flop1_7 D ) ( flop1_8 D ) ( flop1_9 D ) ( flop1_10 D ) ( flop1_11 D ) ( flop1_12 D ) ( flop1_13 D ) ( flop1_14 D ) ( flop1_15 D ) ( flop1_16 D ) ( flop1_17 D ) ( flop1_18 D ) ( flop1_19 D ) + USE SIGNAL ;
END NETS
END DESIGN
