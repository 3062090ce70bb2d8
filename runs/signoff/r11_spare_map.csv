group,x_um,y_um,cells
0,432.00,599.13,spare_0_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_0_mux2_1:sg13g2_mux2_1 spare_0_nand2_1:sg13g2_nand2_1 spare_0_nor2_1:sg13g2_nor2_1 spare_0_tiehi:sg13g2_tiehi spare_0_tielo:sg13g2_tielo spare_0_inv_1:sg13g2_inv_1
1,1302.00,619.92,spare_1_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_1_mux2_1:sg13g2_mux2_1 spare_1_nand2_1:sg13g2_nand2_1 spare_1_nor2_1:sg13g2_nor2_1 spare_1_tiehi:sg13g2_tiehi spare_1_tielo:sg13g2_tielo spare_1_inv_1:sg13g2_inv_1
2,2126.64,619.92,spare_2_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_2_mux2_1:sg13g2_mux2_1 spare_2_nand2_1:sg13g2_nand2_1 spare_2_nor2_1:sg13g2_nor2_1 spare_2_tiehi:sg13g2_tiehi spare_2_tielo:sg13g2_tielo spare_2_inv_1:sg13g2_inv_1
3,2951.28,619.92,spare_3_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_3_mux2_1:sg13g2_mux2_1 spare_3_nand2_1:sg13g2_nand2_1 spare_3_nor2_1:sg13g2_nor2_1 spare_3_tiehi:sg13g2_tiehi spare_3_tielo:sg13g2_tielo spare_3_inv_1:sg13g2_inv_1
4,3786.72,814.59,spare_4_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_4_mux2_1:sg13g2_mux2_1 spare_4_nand2_1:sg13g2_nand2_1 spare_4_nor2_1:sg13g2_nor2_1 spare_4_tiehi:sg13g2_tiehi spare_4_tielo:sg13g2_tielo spare_4_inv_1:sg13g2_inv_1
5,432.96,856.17,spare_5_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_5_mux2_1:sg13g2_mux2_1 spare_5_nand2_1:sg13g2_nand2_1 spare_5_nor2_1:sg13g2_nor2_1 spare_5_tiehi:sg13g2_tiehi spare_5_tielo:sg13g2_tielo spare_5_inv_1:sg13g2_inv_1
6,682.56,905.31,spare_6_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_6_mux2_1:sg13g2_mux2_1 spare_6_nand2_1:sg13g2_nand2_1 spare_6_nor2_1:sg13g2_nor2_1 spare_6_tiehi:sg13g2_tiehi spare_6_tielo:sg13g2_tielo spare_6_inv_1:sg13g2_inv_1
7,932.16,890.19,spare_7_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_7_mux2_1:sg13g2_mux2_1 spare_7_nand2_1:sg13g2_nand2_1 spare_7_nor2_1:sg13g2_nor2_1 spare_7_tiehi:sg13g2_tiehi spare_7_tielo:sg13g2_tielo spare_7_inv_1:sg13g2_inv_1
8,1198.56,844.83,spare_8_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_8_mux2_1:sg13g2_mux2_1 spare_8_nand2_1:sg13g2_nand2_1 spare_8_nor2_1:sg13g2_nor2_1 spare_8_tiehi:sg13g2_tiehi spare_8_tielo:sg13g2_tielo spare_8_inv_1:sg13g2_inv_1
9,1462.08,886.41,spare_9_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_9_mux2_1:sg13g2_mux2_1 spare_9_nand2_1:sg13g2_nand2_1 spare_9_nor2_1:sg13g2_nor2_1 spare_9_tiehi:sg13g2_tiehi spare_9_tielo:sg13g2_tielo spare_9_inv_1:sg13g2_inv_1
10,1728.48,882.63,spare_10_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_10_mux2_1:sg13g2_mux2_1 spare_10_nand2_1:sg13g2_nand2_1 spare_10_nor2_1:sg13g2_nor2_1 spare_10_tiehi:sg13g2_tiehi spare_10_tielo:sg13g2_tielo spare_10_inv_1:sg13g2_inv_1
11,1996.80,837.27,spare_11_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_11_mux2_1:sg13g2_mux2_1 spare_11_nand2_1:sg13g2_nand2_1 spare_11_nor2_1:sg13g2_nor2_1 spare_11_tiehi:sg13g2_tiehi spare_11_tielo:sg13g2_tielo spare_11_inv_1:sg13g2_inv_1
12,2251.68,829.71,spare_12_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_12_mux2_1:sg13g2_mux2_1 spare_12_nand2_1:sg13g2_nand2_1 spare_12_nor2_1:sg13g2_nor2_1 spare_12_tiehi:sg13g2_tiehi spare_12_tielo:sg13g2_tielo spare_12_inv_1:sg13g2_inv_1
13,2521.92,859.95,spare_13_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_13_mux2_1:sg13g2_mux2_1 spare_13_nand2_1:sg13g2_nand2_1 spare_13_nor2_1:sg13g2_nor2_1 spare_13_tiehi:sg13g2_tiehi spare_13_tielo:sg13g2_tielo spare_13_inv_1:sg13g2_inv_1
14,2772.00,916.65,spare_14_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_14_mux2_1:sg13g2_mux2_1 spare_14_nand2_1:sg13g2_nand2_1 spare_14_nor2_1:sg13g2_nor2_1 spare_14_tiehi:sg13g2_tiehi spare_14_tielo:sg13g2_tielo spare_14_inv_1:sg13g2_inv_1
15,3009.12,882.63,spare_15_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_15_mux2_1:sg13g2_mux2_1 spare_15_nand2_1:sg13g2_nand2_1 spare_15_nor2_1:sg13g2_nor2_1 spare_15_tiehi:sg13g2_tiehi spare_15_tielo:sg13g2_tielo spare_15_inv_1:sg13g2_inv_1
16,3417.12,909.09,spare_16_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_16_mux2_1:sg13g2_mux2_1 spare_16_nand2_1:sg13g2_nand2_1 spare_16_nor2_1:sg13g2_nor2_1 spare_16_tiehi:sg13g2_tiehi spare_16_tielo:sg13g2_tielo spare_16_inv_1:sg13g2_inv_1
17,3590.88,950.67,spare_17_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_17_mux2_1:sg13g2_mux2_1 spare_17_nand2_1:sg13g2_nand2_1 spare_17_nor2_1:sg13g2_nor2_1 spare_17_tiehi:sg13g2_tiehi spare_17_tielo:sg13g2_tielo spare_17_inv_1:sg13g2_inv_1
18,497.28,1064.07,spare_18_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_18_mux2_1:sg13g2_mux2_1 spare_18_nand2_1:sg13g2_nand2_1 spare_18_nor2_1:sg13g2_nor2_1 spare_18_tiehi:sg13g2_tiehi spare_18_tielo:sg13g2_tielo spare_18_inv_1:sg13g2_inv_1
19,767.04,1094.31,spare_19_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_19_mux2_1:sg13g2_mux2_1 spare_19_nand2_1:sg13g2_nand2_1 spare_19_nor2_1:sg13g2_nor2_1 spare_19_tiehi:sg13g2_tiehi spare_19_tielo:sg13g2_tielo spare_19_inv_1:sg13g2_inv_1
20,1049.76,1060.29,spare_20_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_20_mux2_1:sg13g2_mux2_1 spare_20_nand2_1:sg13g2_nand2_1 spare_20_nor2_1:sg13g2_nor2_1 spare_20_tiehi:sg13g2_tiehi spare_20_tielo:sg13g2_tielo spare_20_inv_1:sg13g2_inv_1
21,1309.44,1060.29,spare_21_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_21_mux2_1:sg13g2_mux2_1 spare_21_nand2_1:sg13g2_nand2_1 spare_21_nor2_1:sg13g2_nor2_1 spare_21_tiehi:sg13g2_tiehi spare_21_tielo:sg13g2_tielo spare_21_inv_1:sg13g2_inv_1
22,1583.52,1082.97,spare_22_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_22_mux2_1:sg13g2_mux2_1 spare_22_nand2_1:sg13g2_nand2_1 spare_22_nor2_1:sg13g2_nor2_1 spare_22_tiehi:sg13g2_tiehi spare_22_tielo:sg13g2_tielo spare_22_inv_1:sg13g2_inv_1
23,1843.68,1060.29,spare_23_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_23_mux2_1:sg13g2_mux2_1 spare_23_nand2_1:sg13g2_nand2_1 spare_23_nor2_1:sg13g2_nor2_1 spare_23_tiehi:sg13g2_tiehi spare_23_tielo:sg13g2_tielo spare_23_inv_1:sg13g2_inv_1
24,2062.08,1018.71,spare_24_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_24_mux2_1:sg13g2_mux2_1 spare_24_nand2_1:sg13g2_nand2_1 spare_24_nor2_1:sg13g2_nor2_1 spare_24_tiehi:sg13g2_tiehi spare_24_tielo:sg13g2_tielo spare_24_inv_1:sg13g2_inv_1
25,2452.32,1018.71,spare_25_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_25_mux2_1:sg13g2_mux2_1 spare_25_nand2_1:sg13g2_nand2_1 spare_25_nor2_1:sg13g2_nor2_1 spare_25_tiehi:sg13g2_tiehi spare_25_tielo:sg13g2_tielo spare_25_inv_1:sg13g2_inv_1
26,2670.72,1090.53,spare_26_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_26_mux2_1:sg13g2_mux2_1 spare_26_nand2_1:sg13g2_nand2_1 spare_26_nor2_1:sg13g2_nor2_1 spare_26_tiehi:sg13g2_tiehi spare_26_tielo:sg13g2_tielo spare_26_inv_1:sg13g2_inv_1
27,2955.84,1082.97,spare_27_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_27_mux2_1:sg13g2_mux2_1 spare_27_nand2_1:sg13g2_nand2_1 spare_27_nor2_1:sg13g2_nor2_1 spare_27_tiehi:sg13g2_tiehi spare_27_tielo:sg13g2_tielo spare_27_inv_1:sg13g2_inv_1
28,3230.40,1086.75,spare_28_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_28_mux2_1:sg13g2_mux2_1 spare_28_nand2_1:sg13g2_nand2_1 spare_28_nor2_1:sg13g2_nor2_1 spare_28_tiehi:sg13g2_tiehi spare_28_tielo:sg13g2_tielo spare_28_inv_1:sg13g2_inv_1
29,3510.72,1086.75,spare_29_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_29_mux2_1:sg13g2_mux2_1 spare_29_nand2_1:sg13g2_nand2_1 spare_29_nor2_1:sg13g2_nor2_1 spare_29_tiehi:sg13g2_tiehi spare_29_tielo:sg13g2_tielo spare_29_inv_1:sg13g2_inv_1
30,3765.12,1207.71,spare_30_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_30_mux2_1:sg13g2_mux2_1 spare_30_nand2_1:sg13g2_nand2_1 spare_30_nor2_1:sg13g2_nor2_1 spare_30_tiehi:sg13g2_tiehi spare_30_tielo:sg13g2_tielo spare_30_inv_1:sg13g2_inv_1
31,405.60,1279.53,spare_31_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_31_mux2_1:sg13g2_mux2_1 spare_31_nand2_1:sg13g2_nand2_1 spare_31_nor2_1:sg13g2_nor2_1 spare_31_tiehi:sg13g2_tiehi spare_31_tielo:sg13g2_tielo spare_31_inv_1:sg13g2_inv_1
32,646.08,1275.75,spare_32_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_32_mux2_1:sg13g2_mux2_1 spare_32_nand2_1:sg13g2_nand2_1 spare_32_nor2_1:sg13g2_nor2_1 spare_32_tiehi:sg13g2_tiehi spare_32_tielo:sg13g2_tielo spare_32_inv_1:sg13g2_inv_1
33,919.68,1271.97,spare_33_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_33_mux2_1:sg13g2_mux2_1 spare_33_nand2_1:sg13g2_nand2_1 spare_33_nor2_1:sg13g2_nor2_1 spare_33_tiehi:sg13g2_tiehi spare_33_tielo:sg13g2_tielo spare_33_inv_1:sg13g2_inv_1
34,1176.96,1275.75,spare_34_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_34_mux2_1:sg13g2_mux2_1 spare_34_nand2_1:sg13g2_nand2_1 spare_34_nor2_1:sg13g2_nor2_1 spare_34_tiehi:sg13g2_tiehi spare_34_tielo:sg13g2_tielo spare_34_inv_1:sg13g2_inv_1
35,1694.88,1279.53,spare_35_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_35_mux2_1:sg13g2_mux2_1 spare_35_nand2_1:sg13g2_nand2_1 spare_35_nor2_1:sg13g2_nor2_1 spare_35_tiehi:sg13g2_tiehi spare_35_tielo:sg13g2_tielo spare_35_inv_1:sg13g2_inv_1
36,2545.44,1279.53,spare_36_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_36_mux2_1:sg13g2_mux2_1 spare_36_nand2_1:sg13g2_nand2_1 spare_36_nor2_1:sg13g2_nor2_1 spare_36_tiehi:sg13g2_tiehi spare_36_tielo:sg13g2_tielo spare_36_inv_1:sg13g2_inv_1
37,2820.00,1268.19,spare_37_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_37_mux2_1:sg13g2_mux2_1 spare_37_nand2_1:sg13g2_nand2_1 spare_37_nor2_1:sg13g2_nor2_1 spare_37_tiehi:sg13g2_tiehi spare_37_tielo:sg13g2_tielo spare_37_inv_1:sg13g2_inv_1
38,3086.88,1283.31,spare_38_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_38_mux2_1:sg13g2_mux2_1 spare_38_nand2_1:sg13g2_nand2_1 spare_38_nor2_1:sg13g2_nor2_1 spare_38_tiehi:sg13g2_tiehi spare_38_tielo:sg13g2_tielo spare_38_inv_1:sg13g2_inv_1
39,3351.84,1264.41,spare_39_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_39_mux2_1:sg13g2_mux2_1 spare_39_nand2_1:sg13g2_nand2_1 spare_39_nor2_1:sg13g2_nor2_1 spare_39_tiehi:sg13g2_tiehi spare_39_tielo:sg13g2_tielo spare_39_inv_1:sg13g2_inv_1
40,3601.92,1321.11,spare_40_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_40_mux2_1:sg13g2_mux2_1 spare_40_nand2_1:sg13g2_nand2_1 spare_40_nor2_1:sg13g2_nor2_1 spare_40_tiehi:sg13g2_tiehi spare_40_tielo:sg13g2_tielo spare_40_inv_1:sg13g2_inv_1
41,497.28,1494.99,spare_41_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_41_mux2_1:sg13g2_mux2_1 spare_41_nand2_1:sg13g2_nand2_1 spare_41_nor2_1:sg13g2_nor2_1 spare_41_tiehi:sg13g2_tiehi spare_41_tielo:sg13g2_tielo spare_41_inv_1:sg13g2_inv_1
42,755.04,1472.31,spare_42_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_42_mux2_1:sg13g2_mux2_1 spare_42_nand2_1:sg13g2_nand2_1 spare_42_nor2_1:sg13g2_nor2_1 spare_42_tiehi:sg13g2_tiehi spare_42_tielo:sg13g2_tielo spare_42_inv_1:sg13g2_inv_1
43,1074.72,1487.43,spare_43_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_43_mux2_1:sg13g2_mux2_1 spare_43_nand2_1:sg13g2_nand2_1 spare_43_nor2_1:sg13g2_nor2_1 spare_43_tiehi:sg13g2_tiehi spare_43_tielo:sg13g2_tielo spare_43_inv_1:sg13g2_inv_1
44,1317.60,1483.65,spare_44_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_44_mux2_1:sg13g2_mux2_1 spare_44_nand2_1:sg13g2_nand2_1 spare_44_nor2_1:sg13g2_nor2_1 spare_44_tiehi:sg13g2_tiehi spare_44_tielo:sg13g2_tielo spare_44_inv_1:sg13g2_inv_1
45,1575.84,1472.31,spare_45_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_45_mux2_1:sg13g2_mux2_1 spare_45_nand2_1:sg13g2_nand2_1 spare_45_nor2_1:sg13g2_nor2_1 spare_45_tiehi:sg13g2_tiehi spare_45_tielo:sg13g2_tielo spare_45_inv_1:sg13g2_inv_1
46,1842.24,1498.77,spare_46_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_46_mux2_1:sg13g2_mux2_1 spare_46_nand2_1:sg13g2_nand2_1 spare_46_nor2_1:sg13g2_nor2_1 spare_46_tiehi:sg13g2_tiehi spare_46_tielo:sg13g2_tielo spare_46_inv_1:sg13g2_inv_1
47,2072.16,1529.01,spare_47_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_47_mux2_1:sg13g2_mux2_1 spare_47_nand2_1:sg13g2_nand2_1 spare_47_nor2_1:sg13g2_nor2_1 spare_47_tiehi:sg13g2_tiehi spare_47_tielo:sg13g2_tielo spare_47_inv_1:sg13g2_inv_1
48,2452.32,1540.35,spare_48_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_48_mux2_1:sg13g2_mux2_1 spare_48_nand2_1:sg13g2_nand2_1 spare_48_nor2_1:sg13g2_nor2_1 spare_48_tiehi:sg13g2_tiehi spare_48_tielo:sg13g2_tielo spare_48_inv_1:sg13g2_inv_1
49,2684.16,1468.53,spare_49_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_49_mux2_1:sg13g2_mux2_1 spare_49_nand2_1:sg13g2_nand2_1 spare_49_nor2_1:sg13g2_nor2_1 spare_49_tiehi:sg13g2_tiehi spare_49_tielo:sg13g2_tielo spare_49_inv_1:sg13g2_inv_1
50,2957.28,1479.87,spare_50_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_50_mux2_1:sg13g2_mux2_1 spare_50_nand2_1:sg13g2_nand2_1 spare_50_nor2_1:sg13g2_nor2_1 spare_50_tiehi:sg13g2_tiehi spare_50_tielo:sg13g2_tielo spare_50_inv_1:sg13g2_inv_1
51,3216.48,1476.09,spare_51_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_51_mux2_1:sg13g2_mux2_1 spare_51_nand2_1:sg13g2_nand2_1 spare_51_nor2_1:sg13g2_nor2_1 spare_51_tiehi:sg13g2_tiehi spare_51_tielo:sg13g2_tielo spare_51_inv_1:sg13g2_inv_1
52,3795.36,1426.95,spare_52_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_52_mux2_1:sg13g2_mux2_1 spare_52_nand2_1:sg13g2_nand2_1 spare_52_nor2_1:sg13g2_nor2_1 spare_52_tiehi:sg13g2_tiehi spare_52_tielo:sg13g2_tielo spare_52_inv_1:sg13g2_inv_1
53,432.00,1706.67,spare_53_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_53_mux2_1:sg13g2_mux2_1 spare_53_nand2_1:sg13g2_nand2_1 spare_53_nor2_1:sg13g2_nor2_1 spare_53_tiehi:sg13g2_tiehi spare_53_tielo:sg13g2_tielo spare_53_inv_1:sg13g2_inv_1
54,678.72,1661.31,spare_54_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_54_mux2_1:sg13g2_mux2_1 spare_54_nand2_1:sg13g2_nand2_1 spare_54_nor2_1:sg13g2_nor2_1 spare_54_tiehi:sg13g2_tiehi spare_54_tielo:sg13g2_tielo spare_54_inv_1:sg13g2_inv_1
55,934.08,1676.43,spare_55_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_55_mux2_1:sg13g2_mux2_1 spare_55_nand2_1:sg13g2_nand2_1 spare_55_nor2_1:sg13g2_nor2_1 spare_55_tiehi:sg13g2_tiehi spare_55_tielo:sg13g2_tielo spare_55_inv_1:sg13g2_inv_1
56,1198.08,1710.45,spare_56_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_56_mux2_1:sg13g2_mux2_1 spare_56_nand2_1:sg13g2_nand2_1 spare_56_nor2_1:sg13g2_nor2_1 spare_56_tiehi:sg13g2_tiehi spare_56_tielo:sg13g2_tielo spare_56_inv_1:sg13g2_inv_1
57,1461.12,1672.65,spare_57_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_57_mux2_1:sg13g2_mux2_1 spare_57_nand2_1:sg13g2_nand2_1 spare_57_nor2_1:sg13g2_nor2_1 spare_57_tiehi:sg13g2_tiehi spare_57_tielo:sg13g2_tielo spare_57_inv_1:sg13g2_inv_1
58,1728.48,1680.21,spare_58_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_58_mux2_1:sg13g2_mux2_1 spare_58_nand2_1:sg13g2_nand2_1 spare_58_nor2_1:sg13g2_nor2_1 spare_58_tiehi:sg13g2_tiehi spare_58_tielo:sg13g2_tielo spare_58_inv_1:sg13g2_inv_1
59,1996.80,1721.79,spare_59_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_59_mux2_1:sg13g2_mux2_1 spare_59_nand2_1:sg13g2_nand2_1 spare_59_nor2_1:sg13g2_nor2_1 spare_59_tiehi:sg13g2_tiehi spare_59_tielo:sg13g2_tielo spare_59_inv_1:sg13g2_inv_1
60,2249.28,1729.35,spare_60_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_60_mux2_1:sg13g2_mux2_1 spare_60_nand2_1:sg13g2_nand2_1 spare_60_nor2_1:sg13g2_nor2_1 spare_60_tiehi:sg13g2_tiehi spare_60_tielo:sg13g2_tielo spare_60_inv_1:sg13g2_inv_1
61,2523.84,1695.33,spare_61_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_61_mux2_1:sg13g2_mux2_1 spare_61_nand2_1:sg13g2_nand2_1 spare_61_nor2_1:sg13g2_nor2_1 spare_61_tiehi:sg13g2_tiehi spare_61_tielo:sg13g2_tielo spare_61_inv_1:sg13g2_inv_1
62,2772.00,1646.19,spare_62_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_62_mux2_1:sg13g2_mux2_1 spare_62_nand2_1:sg13g2_nand2_1 spare_62_nor2_1:sg13g2_nor2_1 spare_62_tiehi:sg13g2_tiehi spare_62_tielo:sg13g2_tielo spare_62_inv_1:sg13g2_inv_1
63,3009.12,1676.43,spare_63_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_63_mux2_1:sg13g2_mux2_1 spare_63_nand2_1:sg13g2_nand2_1 spare_63_nor2_1:sg13g2_nor2_1 spare_63_tiehi:sg13g2_tiehi spare_63_tielo:sg13g2_tielo spare_63_inv_1:sg13g2_inv_1
64,3417.12,1665.09,spare_64_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_64_mux2_1:sg13g2_mux2_1 spare_64_nand2_1:sg13g2_nand2_1 spare_64_nor2_1:sg13g2_nor2_1 spare_64_tiehi:sg13g2_tiehi spare_64_tielo:sg13g2_tielo spare_64_inv_1:sg13g2_inv_1
65,3612.00,1604.61,spare_65_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_65_mux2_1:sg13g2_mux2_1 spare_65_nand2_1:sg13g2_nand2_1 spare_65_nor2_1:sg13g2_nor2_1 spare_65_tiehi:sg13g2_tiehi spare_65_tielo:sg13g2_tielo spare_65_inv_1:sg13g2_inv_1
66,432.00,1959.93,spare_66_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_66_mux2_1:sg13g2_mux2_1 spare_66_nand2_1:sg13g2_nand2_1 spare_66_nor2_1:sg13g2_nor2_1 spare_66_tiehi:sg13g2_tiehi spare_66_tielo:sg13g2_tielo spare_66_inv_1:sg13g2_inv_1
67,1302.00,1946.70,spare_67_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_67_mux2_1:sg13g2_mux2_1 spare_67_nand2_1:sg13g2_nand2_1 spare_67_nor2_1:sg13g2_nor2_1 spare_67_tiehi:sg13g2_tiehi spare_67_tielo:sg13g2_tielo spare_67_inv_1:sg13g2_inv_1
68,2126.64,1946.70,spare_68_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_68_mux2_1:sg13g2_mux2_1 spare_68_nand2_1:sg13g2_nand2_1 spare_68_nor2_1:sg13g2_nor2_1 spare_68_tiehi:sg13g2_tiehi spare_68_tielo:sg13g2_tielo spare_68_inv_1:sg13g2_inv_1
69,2951.28,1946.70,spare_69_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_69_mux2_1:sg13g2_mux2_1 spare_69_nand2_1:sg13g2_nand2_1 spare_69_nor2_1:sg13g2_nor2_1 spare_69_tiehi:sg13g2_tiehi spare_69_tielo:sg13g2_tielo spare_69_inv_1:sg13g2_inv_1
70,3820.32,1956.15,spare_70_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_70_mux2_1:sg13g2_mux2_1 spare_70_nand2_1:sg13g2_nand2_1 spare_70_nor2_1:sg13g2_nor2_1 spare_70_tiehi:sg13g2_tiehi spare_70_tielo:sg13g2_tielo spare_70_inv_1:sg13g2_inv_1
71,3820.32,595.35,spare_71_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_71_mux2_1:sg13g2_mux2_1 spare_71_nand2_1:sg13g2_nand2_1 spare_71_nor2_1:sg13g2_nor2_1 spare_71_tiehi:sg13g2_tiehi spare_71_tielo:sg13g2_tielo spare_71_inv_1:sg13g2_inv_1
72,3766.08,1014.93,spare_72_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_72_mux2_1:sg13g2_mux2_1 spare_72_nand2_1:sg13g2_nand2_1 spare_72_nor2_1:sg13g2_nor2_1 spare_72_tiehi:sg13g2_tiehi spare_72_tielo:sg13g2_tielo spare_72_inv_1:sg13g2_inv_1
73,3820.32,1687.77,spare_73_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_73_mux2_1:sg13g2_mux2_1 spare_73_nand2_1:sg13g2_nand2_1 spare_73_nor2_1:sg13g2_nor2_1 spare_73_tiehi:sg13g2_tiehi spare_73_tielo:sg13g2_tielo spare_73_inv_1:sg13g2_inv_1
74,3197.28,927.99,spare_74_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_74_mux2_1:sg13g2_mux2_1 spare_74_nand2_1:sg13g2_nand2_1 spare_74_nor2_1:sg13g2_nor2_1 spare_74_tiehi:sg13g2_tiehi spare_74_tielo:sg13g2_tielo spare_74_inv_1:sg13g2_inv_1
75,3187.20,1638.63,spare_75_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_75_mux2_1:sg13g2_mux2_1 spare_75_nand2_1:sg13g2_nand2_1 spare_75_nor2_1:sg13g2_nor2_1 spare_75_tiehi:sg13g2_tiehi spare_75_tielo:sg13g2_tielo spare_75_inv_1:sg13g2_inv_1
76,2256.96,1033.83,spare_76_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_76_mux2_1:sg13g2_mux2_1 spare_76_nand2_1:sg13g2_nand2_1 spare_76_nor2_1:sg13g2_nor2_1 spare_76_tiehi:sg13g2_tiehi spare_76_tielo:sg13g2_tielo spare_76_inv_1:sg13g2_inv_1
77,2271.84,1525.23,spare_77_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_77_mux2_1:sg13g2_mux2_1 spare_77_nand2_1:sg13g2_nand2_1 spare_77_nor2_1:sg13g2_nor2_1 spare_77_tiehi:sg13g2_tiehi spare_77_tielo:sg13g2_tielo spare_77_inv_1:sg13g2_inv_1
78,3442.56,1460.97,spare_78_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_78_mux2_1:sg13g2_mux2_1 spare_78_nand2_1:sg13g2_nand2_1 spare_78_nor2_1:sg13g2_nor2_1 spare_78_tiehi:sg13g2_tiehi spare_78_tielo:sg13g2_tielo spare_78_inv_1:sg13g2_inv_1
79,1423.68,1264.41,spare_79_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_79_mux2_1:sg13g2_mux2_1 spare_79_nand2_1:sg13g2_nand2_1 spare_79_nor2_1:sg13g2_nor2_1 spare_79_tiehi:sg13g2_tiehi spare_79_tielo:sg13g2_tielo spare_79_inv_1:sg13g2_inv_1
80,942.24,1460.97,spare_80_sdfrbpq_1:sg13g2_sdfrbpq_1 spare_80_mux2_1:sg13g2_mux2_1 spare_80_nand2_1:sg13g2_nand2_1 spare_80_nor2_1:sg13g2_nor2_1 spare_80_tiehi:sg13g2_tiehi spare_80_tielo:sg13g2_tielo spare_80_inv_1:sg13g2_inv_1
