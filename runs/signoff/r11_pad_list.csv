pad,cell,side,x_um,y_um,signal
u_pad_vdd_0,sg13g2_IOPadVdd,west,227.00,2188.00,VDD
u_pad_vss_0,sg13g2_IOPadVss,west,227.00,2081.00,VSS
u_pad_in_stream_2,sg13g2_IOPadIn,west,227.00,1974.00,in_stream[2]
u_pad_in_stream_1,sg13g2_IOPadIn,west,227.00,1867.00,in_stream[1]
u_pad_in_stream_0,sg13g2_IOPadIn,west,227.00,1760.00,in_stream[0]
u_pad_in_sop,sg13g2_IOPadIn,west,227.00,1653.00,in_sop
u_pad_in_valid,sg13g2_IOPadIn,west,227.00,1546.00,in_valid
u_pad_in_clk,sg13g2_IOPadIn,west,227.00,1439.00,in_clk
u_pad_in_data_7,sg13g2_IOPadIn,west,227.00,1332.00,in_data[7]
u_pad_in_data_6,sg13g2_IOPadIn,west,227.00,1226.00,in_data[6]
u_pad_in_data_5,sg13g2_IOPadIn,west,227.00,1119.00,in_data[5]
u_pad_in_data_4,sg13g2_IOPadIn,west,227.00,1012.00,in_data[4]
u_pad_in_data_3,sg13g2_IOPadIn,west,227.00,905.00,in_data[3]
u_pad_in_data_2,sg13g2_IOPadIn,west,227.00,798.00,in_data[2]
u_pad_in_data_1,sg13g2_IOPadIn,west,227.00,691.00,in_data[1]
u_pad_in_data_0,sg13g2_IOPadIn,west,227.00,584.00,in_data[0]
u_pad_iovdd_0,sg13g2_IOPadIOVdd,west,227.00,477.00,IOVDD
u_pad_iovss_0,sg13g2_IOPadIOVss,west,227.00,370.00,IOVSS
u_pad_iovdd_1,sg13g2_IOPadIOVdd,east,4025.00,2201.00,IOVDD
u_pad_iovss_1,sg13g2_IOPadIOVss,east,4025.00,2120.00,IOVSS
u_pad_out_req,sg13g2_IOPadIn,east,4025.00,2039.00,out_req
u_pad_out_sof,sg13g2_IOPadOut16mA,east,4025.00,1959.00,out_sof
u_pad_out_valid,sg13g2_IOPadOut16mA,east,4025.00,1879.00,out_valid
u_pad_out_data_15,sg13g2_IOPadOut16mA,east,4025.00,1799.00,out_data[15]
u_pad_out_data_14,sg13g2_IOPadOut16mA,east,4025.00,1719.00,out_data[14]
u_pad_out_data_13,sg13g2_IOPadOut16mA,east,4025.00,1639.00,out_data[13]
u_pad_out_data_12,sg13g2_IOPadOut16mA,east,4025.00,1559.00,out_data[12]
u_pad_out_data_11,sg13g2_IOPadOut16mA,east,4025.00,1479.00,out_data[11]
u_pad_out_data_10,sg13g2_IOPadOut16mA,east,4025.00,1399.00,out_data[10]
u_pad_out_data_9,sg13g2_IOPadOut16mA,east,4025.00,1319.00,out_data[9]
u_pad_out_data_8,sg13g2_IOPadOut16mA,east,4025.00,1239.00,out_data[8]
u_pad_out_clk,sg13g2_IOPadOut16mA,east,4025.00,1159.00,out_clk
u_pad_out_data_7,sg13g2_IOPadOut16mA,east,4025.00,1079.00,out_data[7]
u_pad_out_data_6,sg13g2_IOPadOut16mA,east,4025.00,999.00,out_data[6]
u_pad_out_data_5,sg13g2_IOPadOut16mA,east,4025.00,919.00,out_data[5]
u_pad_out_data_4,sg13g2_IOPadOut16mA,east,4025.00,839.00,out_data[4]
u_pad_out_data_3,sg13g2_IOPadOut16mA,east,4025.00,759.00,out_data[3]
u_pad_out_data_2,sg13g2_IOPadOut16mA,east,4025.00,679.00,out_data[2]
u_pad_out_data_1,sg13g2_IOPadOut16mA,east,4025.00,599.00,out_data[1]
u_pad_out_data_0,sg13g2_IOPadOut16mA,east,4025.00,519.00,out_data[0]
u_pad_iovdd_2,sg13g2_IOPadIOVdd,east,4025.00,438.00,IOVDD
u_pad_iovss_2,sg13g2_IOPadIOVss,east,4025.00,357.00,IOVSS
u_pad_vdd_1,sg13g2_IOPadVdd,north,518.00,2331.00,VDD
u_pad_vss_1,sg13g2_IOPadVss,north,921.00,2331.00,VSS
u_pad_spi_sclk,sg13g2_IOPadIn,north,1167.00,2331.00,spi_sclk
u_pad_spi_cs_n,sg13g2_IOPadIn,north,1257.00,2331.00,spi_cs_n
u_pad_spi_mosi,sg13g2_IOPadIn,north,1347.00,2331.00,spi_mosi
u_pad_spi_miso,sg13g2_IOPadTriOut16mA,north,1437.00,2331.00,spi_miso
u_pad_iovdd_3,sg13g2_IOPadIOVdd,north,1827.00,2331.00,IOVDD
u_pad_iovss_3,sg13g2_IOPadIOVss,north,2516.00,2331.00,IOVSS
u_pad_test_mode,sg13g2_IOPadIn,north,2906.00,2331.00,test_mode
u_pad_scan_en,sg13g2_IOPadIn,north,2996.00,2331.00,scan_en
u_pad_vdd_2,sg13g2_IOPadVdd,north,3265.00,2331.00,VDD
u_pad_vss_2,sg13g2_IOPadVss,north,3712.00,2331.00,VSS
u_pad_clk,sg13g2_IOPadIn,south,357.00,227.00,clk
u_pad_rst_n,sg13g2_IOPadIn,south,594.00,227.00,rst_n
u_pad_vdd_3,sg13g2_IOPadVdd,south,987.00,227.00,VDD
u_pad_vss_3,sg13g2_IOPadVss,south,1380.00,227.00,VSS
u_pad_iovdd_4,sg13g2_IOPadIOVdd,south,1773.00,227.00,IOVDD
u_pad_iovss_4,sg13g2_IOPadIOVss,south,2166.00,227.00,IOVSS
u_pad_vdd_4,sg13g2_IOPadVdd,south,2559.00,227.00,VDD
u_pad_vss_4,sg13g2_IOPadVss,south,2952.00,227.00,VSS
u_pad_vdd_5,sg13g2_IOPadVdd,south,3345.00,227.00,VDD
u_pad_vss_5,sg13g2_IOPadVss,south,3738.00,227.00,VSS
