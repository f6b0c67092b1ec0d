# Spare map of mre_top eco final, written by scripts/spare_count.py from build/eco/final/mre_top.def
name,cell,kind,cluster,x_um,y_um,state
spare_00_aoi_0,AOI21x1_ASAP7_75t_R,aoi,0,131.112,48.600,free
spare_00_aoi_1,AOI21x1_ASAP7_75t_R,aoi,0,132.462,48.600,free
spare_00_buffer_0,BUFx2_ASAP7_75t_R,buffer,0,129.114,48.330,free
spare_00_flop_0,DFFHQNx1_ASAP7_75t_R,flop,0,129.168,49.680,free
spare_00_flop_1,DFFHQNx1_ASAP7_75t_R,flop,0,131.382,49.680,free
spare_00_flop_2,DFFHQNx1_ASAP7_75t_R,flop,0,132.678,49.680,free
spare_00_inverter_0,INVx1_ASAP7_75t_R,inverter,0,130.734,48.330,free
spare_00_inverter_1,INVx1_ASAP7_75t_R,inverter,0,130.896,48.330,free
spare_00_inverter_2,INVx1_ASAP7_75t_R,inverter,0,132.570,48.330,free
spare_00_mux_0,AO22x1_ASAP7_75t_R,mux,0,130.842,49.140,used
spare_00_mux_1,AO22x1_ASAP7_75t_R,mux,0,132.570,49.140,used
spare_00_nand_0,NAND2x1_ASAP7_75t_R,nand,0,129.222,47.520,free
spare_00_nand_1,NAND2x1_ASAP7_75t_R,nand,0,129.546,47.520,free
spare_00_nand_2,NAND2x1_ASAP7_75t_R,nand,0,130.626,47.520,free
spare_00_nor_0,NOR2x1_ASAP7_75t_R,nor,0,132.030,47.520,free
spare_00_nor_1,NOR2x1_ASAP7_75t_R,nor,0,129.384,48.330,free
spare_00_oai_0,OAI21x1_ASAP7_75t_R,oai,0,128.358,49.140,free
spare_00_oai_1,OAI21x1_ASAP7_75t_R,oai,0,130.626,49.410,used
spare_00_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,0,129.762,48.330,free
spare_00_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,0,129.114,50.220,used
spare_00_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,0,129.276,50.220,free
spare_00_xor_0,XOR2x2_ASAP7_75t_R,xor,0,129.276,49.950,free
spare_01_aoi_0,AOI21x1_ASAP7_75t_R,aoi,1,132.624,104.760,used
spare_01_aoi_1,AOI21x1_ASAP7_75t_R,aoi,1,134.406,104.760,used
spare_01_buffer_0,BUFx2_ASAP7_75t_R,buffer,1,131.220,104.760,used
spare_01_flop_0,DFFHQNx1_ASAP7_75t_R,flop,1,131.382,105.570,used
spare_01_flop_1,DFFHQNx1_ASAP7_75t_R,flop,1,133.002,105.570,used
spare_01_flop_2,DFFHQNx1_ASAP7_75t_R,flop,1,134.136,105.570,used
spare_01_inverter_0,INVx1_ASAP7_75t_R,inverter,1,132.084,104.490,used
spare_01_inverter_1,INVx1_ASAP7_75t_R,inverter,1,132.786,104.490,used
spare_01_inverter_2,INVx1_ASAP7_75t_R,inverter,1,133.704,104.490,used
spare_01_mux_0,AO22x1_ASAP7_75t_R,mux,1,133.218,105.300,used
spare_01_mux_1,AO22x1_ASAP7_75t_R,mux,1,134.568,105.300,free
spare_01_nand_0,NAND2x1_ASAP7_75t_R,nand,1,131.328,103.680,used
spare_01_nand_1,NAND2x1_ASAP7_75t_R,nand,1,132.138,103.680,used
spare_01_nand_2,NAND2x1_ASAP7_75t_R,nand,1,132.462,103.680,free
spare_01_nor_0,NOR2x1_ASAP7_75t_R,nor,1,134.028,103.680,used
spare_01_nor_1,NOR2x1_ASAP7_75t_R,nor,1,131.328,104.490,used
spare_01_oai_0,OAI21x1_ASAP7_75t_R,oai,1,130.140,105.300,used
spare_01_oai_1,OAI21x1_ASAP7_75t_R,oai,1,131.868,105.300,used
spare_01_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,1,132.246,104.490,used
spare_01_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,1,129.978,106.380,used
spare_01_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,1,131.436,106.380,free
spare_01_xor_0,XOR2x2_ASAP7_75t_R,xor,1,131.112,105.840,used
spare_02_aoi_0,AOI21x1_ASAP7_75t_R,aoi,2,133.218,120.690,used
spare_02_aoi_1,AOI21x1_ASAP7_75t_R,aoi,2,135.108,120.690,used
spare_02_buffer_0,BUFx2_ASAP7_75t_R,buffer,2,130.518,120.150,used
spare_02_flop_0,DFFHQNx1_ASAP7_75t_R,flop,2,131.976,122.040,used
spare_02_flop_1,DFFHQNx1_ASAP7_75t_R,flop,2,133.272,121.770,used
spare_02_flop_2,DFFHQNx1_ASAP7_75t_R,flop,2,135.216,121.770,used
spare_02_inverter_0,INVx1_ASAP7_75t_R,inverter,2,132.570,120.420,used
spare_02_inverter_1,INVx1_ASAP7_75t_R,inverter,2,133.326,120.420,used
spare_02_inverter_2,INVx1_ASAP7_75t_R,inverter,2,135.324,120.420,used
spare_02_mux_0,AO22x1_ASAP7_75t_R,mux,2,132.948,121.230,used
spare_02_mux_1,AO22x1_ASAP7_75t_R,mux,2,134.676,121.770,free
spare_02_nand_0,NAND2x1_ASAP7_75t_R,nand,2,129.816,119.340,used
spare_02_nand_1,NAND2x1_ASAP7_75t_R,nand,2,132.894,119.340,used
spare_02_nand_2,NAND2x1_ASAP7_75t_R,nand,2,133.056,119.610,used
spare_02_nor_0,NOR2x1_ASAP7_75t_R,nor,2,135.108,119.610,used
spare_02_nor_1,NOR2x1_ASAP7_75t_R,nor,2,130.518,120.420,used
spare_02_oai_0,OAI21x1_ASAP7_75t_R,oai,2,129.546,121.230,used
spare_02_oai_1,OAI21x1_ASAP7_75t_R,oai,2,132.678,121.500,used
spare_02_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,2,132.732,120.420,used
spare_02_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,2,130.194,122.310,free
spare_02_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,2,133.056,122.040,free
spare_02_xor_0,XOR2x2_ASAP7_75t_R,xor,2,130.626,122.310,used
spare_03_aoi_0,AOI21x1_ASAP7_75t_R,aoi,3,170.694,121.500,free
spare_03_aoi_1,AOI21x1_ASAP7_75t_R,aoi,3,172.530,122.040,free
spare_03_buffer_0,BUFx2_ASAP7_75t_R,buffer,3,168.804,121.500,used
spare_03_flop_0,DFFHQNx1_ASAP7_75t_R,flop,3,169.506,122.580,used
spare_03_flop_1,DFFHQNx1_ASAP7_75t_R,flop,3,170.748,122.580,used
spare_03_flop_2,DFFHQNx1_ASAP7_75t_R,flop,3,172.530,122.580,free
spare_03_inverter_0,INVx1_ASAP7_75t_R,inverter,3,170.370,121.500,used
spare_03_inverter_1,INVx1_ASAP7_75t_R,inverter,3,170.532,121.500,free
spare_03_inverter_2,INVx1_ASAP7_75t_R,inverter,3,172.314,121.500,free
spare_03_mux_0,AO22x1_ASAP7_75t_R,mux,3,170.586,122.310,free
spare_03_mux_1,AO22x1_ASAP7_75t_R,mux,3,172.800,122.310,used
spare_03_nand_0,NAND2x1_ASAP7_75t_R,nand,3,168.912,120.960,free
spare_03_nand_1,NAND2x1_ASAP7_75t_R,nand,3,169.236,120.960,free
spare_03_nand_2,NAND2x1_ASAP7_75t_R,nand,3,170.370,120.960,free
spare_03_nor_0,NOR2x1_ASAP7_75t_R,nor,3,172.692,120.960,used
spare_03_nor_1,NOR2x1_ASAP7_75t_R,nor,3,169.074,121.500,used
spare_03_oai_0,OAI21x1_ASAP7_75t_R,oai,3,167.886,122.310,free
spare_03_oai_1,OAI21x1_ASAP7_75t_R,oai,3,169.776,122.310,free
spare_03_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,3,169.452,121.500,used
spare_03_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,3,167.994,123.390,free
spare_03_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,3,169.506,123.390,free
spare_03_xor_0,XOR2x2_ASAP7_75t_R,xor,3,168.912,122.580,used
spare_04_aoi_0,AOI21x1_ASAP7_75t_R,aoi,4,137.268,170.100,used
spare_04_aoi_1,AOI21x1_ASAP7_75t_R,aoi,4,138.942,170.100,used
spare_04_buffer_0,BUFx2_ASAP7_75t_R,buffer,4,135.756,169.830,used
spare_04_flop_0,DFFHQNx1_ASAP7_75t_R,flop,4,136.134,171.180,free
spare_04_flop_1,DFFHQNx1_ASAP7_75t_R,flop,4,137.160,170.640,free
spare_04_flop_2,DFFHQNx1_ASAP7_75t_R,flop,4,138.240,170.640,free
spare_04_inverter_0,INVx1_ASAP7_75t_R,inverter,4,136.296,169.830,used
spare_04_inverter_1,INVx1_ASAP7_75t_R,inverter,4,137.430,169.830,used
spare_04_inverter_2,INVx1_ASAP7_75t_R,inverter,4,137.862,169.830,used
spare_04_mux_0,AO22x1_ASAP7_75t_R,mux,4,137.160,170.370,free
spare_04_mux_1,AO22x1_ASAP7_75t_R,mux,4,139.590,170.910,used
spare_04_nand_0,NAND2x1_ASAP7_75t_R,nand,4,135.810,169.020,free
spare_04_nand_1,NAND2x1_ASAP7_75t_R,nand,4,136.134,169.020,free
spare_04_nand_2,NAND2x1_ASAP7_75t_R,nand,4,137.376,169.020,free
spare_04_nor_0,NOR2x1_ASAP7_75t_R,nor,4,139.212,169.020,used
spare_04_nor_1,NOR2x1_ASAP7_75t_R,nor,4,135.432,169.830,used
spare_04_oai_0,OAI21x1_ASAP7_75t_R,oai,4,134.676,170.640,used
spare_04_oai_1,OAI21x1_ASAP7_75t_R,oai,4,136.296,170.640,used
spare_04_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,4,136.890,169.830,used
spare_04_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,4,134.406,171.720,free
spare_04_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,4,135.972,171.720,free
spare_04_xor_0,XOR2x2_ASAP7_75t_R,xor,4,135.540,171.180,used
spare_05_aoi_0,AOI21x1_ASAP7_75t_R,aoi,5,133.380,179.280,used
spare_05_aoi_1,AOI21x1_ASAP7_75t_R,aoi,5,134.838,179.550,used
spare_05_buffer_0,BUFx2_ASAP7_75t_R,buffer,5,131.436,179.280,used
spare_05_flop_0,DFFHQNx1_ASAP7_75t_R,flop,5,132.030,180.360,free
spare_05_flop_1,DFFHQNx1_ASAP7_75t_R,flop,5,133.272,180.360,free
spare_05_flop_2,DFFHQNx1_ASAP7_75t_R,flop,5,135.000,180.360,free
spare_05_inverter_0,INVx1_ASAP7_75t_R,inverter,5,132.894,179.010,used
spare_05_inverter_1,INVx1_ASAP7_75t_R,inverter,5,133.650,179.010,used
spare_05_inverter_2,INVx1_ASAP7_75t_R,inverter,5,134.730,179.010,used
spare_05_mux_0,AO22x1_ASAP7_75t_R,mux,5,132.948,179.820,used
spare_05_mux_1,AO22x1_ASAP7_75t_R,mux,5,134.352,179.820,used
spare_05_nand_0,NAND2x1_ASAP7_75t_R,nand,5,131.598,178.470,used
spare_05_nand_1,NAND2x1_ASAP7_75t_R,nand,5,132.030,178.200,free
spare_05_nand_2,NAND2x1_ASAP7_75t_R,nand,5,133.056,178.200,free
spare_05_nor_0,NOR2x1_ASAP7_75t_R,nor,5,133.974,178.470,used
spare_05_nor_1,NOR2x1_ASAP7_75t_R,nor,5,131.490,179.010,used
spare_05_oai_0,OAI21x1_ASAP7_75t_R,oai,5,130.842,179.550,used
spare_05_oai_1,OAI21x1_ASAP7_75t_R,oai,5,131.760,179.820,used
spare_05_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,5,132.300,179.010,used
spare_05_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,5,129.978,180.900,free
spare_05_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,5,131.760,181.170,free
spare_05_xor_0,XOR2x2_ASAP7_75t_R,xor,5,130.842,180.360,free
spare_06_aoi_0,AOI21x1_ASAP7_75t_R,aoi,6,167.832,183.330,used
spare_06_aoi_1,AOI21x1_ASAP7_75t_R,aoi,6,169.614,183.330,used
spare_06_buffer_0,BUFx2_ASAP7_75t_R,buffer,6,166.212,183.330,used
spare_06_flop_0,DFFHQNx1_ASAP7_75t_R,flop,6,166.536,184.140,free
spare_06_flop_1,DFFHQNx1_ASAP7_75t_R,flop,6,168.426,183.870,free
spare_06_flop_2,DFFHQNx1_ASAP7_75t_R,flop,6,169.344,184.140,free
spare_06_inverter_0,INVx1_ASAP7_75t_R,inverter,6,167.184,183.060,used
spare_06_inverter_1,INVx1_ASAP7_75t_R,inverter,6,169.128,183.060,used
spare_06_inverter_2,INVx1_ASAP7_75t_R,inverter,6,170.046,183.060,used
spare_06_mux_0,AO22x1_ASAP7_75t_R,mux,6,167.724,183.870,free
spare_06_mux_1,AO22x1_ASAP7_75t_R,mux,6,169.506,183.870,free
spare_06_nand_0,NAND2x1_ASAP7_75t_R,nand,6,166.050,182.250,used
spare_06_nand_1,NAND2x1_ASAP7_75t_R,nand,6,166.374,182.250,used
spare_06_nand_2,NAND2x1_ASAP7_75t_R,nand,6,167.454,182.250,free
spare_06_nor_0,NOR2x1_ASAP7_75t_R,nor,6,169.560,182.250,used
spare_06_nor_1,NOR2x1_ASAP7_75t_R,nor,6,166.104,183.060,used
spare_06_oai_0,OAI21x1_ASAP7_75t_R,oai,6,164.970,183.870,used
spare_06_oai_1,OAI21x1_ASAP7_75t_R,oai,6,166.482,183.870,used
spare_06_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,6,167.346,183.060,used
spare_06_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,6,164.970,184.950,free
spare_06_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,6,166.482,184.950,free
spare_06_xor_0,XOR2x2_ASAP7_75t_R,xor,6,165.726,184.140,used
spare_07_aoi_0,AOI21x1_ASAP7_75t_R,aoi,7,141.156,248.940,used
spare_07_aoi_1,AOI21x1_ASAP7_75t_R,aoi,7,143.586,248.940,used
spare_07_buffer_0,BUFx2_ASAP7_75t_R,buffer,7,139.212,248.940,free
spare_07_flop_0,DFFHQNx1_ASAP7_75t_R,flop,7,139.968,250.020,used
spare_07_flop_1,DFFHQNx1_ASAP7_75t_R,flop,7,142.452,249.750,free
spare_07_flop_2,DFFHQNx1_ASAP7_75t_R,flop,7,143.532,249.750,used
spare_07_inverter_0,INVx1_ASAP7_75t_R,inverter,7,140.940,248.940,used
spare_07_inverter_1,INVx1_ASAP7_75t_R,inverter,7,141.102,248.670,used
spare_07_inverter_2,INVx1_ASAP7_75t_R,inverter,7,143.370,248.670,used
spare_07_mux_0,AO22x1_ASAP7_75t_R,mux,7,141.048,249.480,used
spare_07_mux_1,AO22x1_ASAP7_75t_R,mux,7,143.532,249.210,used
spare_07_nand_0,NAND2x1_ASAP7_75t_R,nand,7,140.184,248.670,used
spare_07_nand_1,NAND2x1_ASAP7_75t_R,nand,7,140.400,248.130,used
spare_07_nand_2,NAND2x1_ASAP7_75t_R,nand,7,141.642,248.130,used
spare_07_nor_0,NOR2x1_ASAP7_75t_R,nor,7,142.992,248.130,used
spare_07_nor_1,NOR2x1_ASAP7_75t_R,nor,7,139.536,248.940,used
spare_07_oai_0,OAI21x1_ASAP7_75t_R,oai,7,138.888,249.210,used
spare_07_oai_1,OAI21x1_ASAP7_75t_R,oai,7,141.210,249.210,used
spare_07_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,7,140.184,248.940,used
spare_07_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,7,138.078,250.560,free
spare_07_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,7,142.452,251.100,free
spare_07_xor_0,XOR2x2_ASAP7_75t_R,xor,7,139.752,249.750,free
spare_08_aoi_0,AOI21x1_ASAP7_75t_R,aoi,8,133.488,251.100,used
spare_08_aoi_1,AOI21x1_ASAP7_75t_R,aoi,8,135.378,251.100,used
spare_08_buffer_0,BUFx2_ASAP7_75t_R,buffer,8,133.272,251.370,free
spare_08_flop_0,DFFHQNx1_ASAP7_75t_R,flop,8,134.730,250.830,free
spare_08_flop_1,DFFHQNx1_ASAP7_75t_R,flop,8,134.730,251.640,free
spare_08_flop_2,DFFHQNx1_ASAP7_75t_R,flop,8,135.432,251.910,used
spare_08_inverter_0,INVx1_ASAP7_75t_R,inverter,8,133.650,250.830,used
spare_08_inverter_1,INVx1_ASAP7_75t_R,inverter,8,132.948,251.370,used
spare_08_inverter_2,INVx1_ASAP7_75t_R,inverter,8,133.110,251.370,used
spare_08_mux_0,AO22x1_ASAP7_75t_R,mux,8,137.646,251.100,free
spare_08_mux_1,AO22x1_ASAP7_75t_R,mux,8,137.538,251.370,used
spare_08_nand_0,NAND2x1_ASAP7_75t_R,nand,8,132.246,251.640,used
spare_08_nand_1,NAND2x1_ASAP7_75t_R,nand,8,132.570,251.640,used
spare_08_nand_2,NAND2x1_ASAP7_75t_R,nand,8,134.406,251.910,free
spare_08_nor_0,NOR2x1_ASAP7_75t_R,nor,8,134.190,251.640,used
spare_08_nor_1,NOR2x1_ASAP7_75t_R,nor,8,133.326,250.830,used
spare_08_oai_0,OAI21x1_ASAP7_75t_R,oai,8,128.628,251.640,used
spare_08_oai_1,OAI21x1_ASAP7_75t_R,oai,8,136.350,251.640,used
spare_08_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,8,132.408,251.370,used
spare_08_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,8,129.222,251.910,free
spare_08_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,8,131.922,251.370,free
spare_08_xor_0,XOR2x2_ASAP7_75t_R,xor,8,134.136,250.830,free
spare_09_aoi_0,AOI21x1_ASAP7_75t_R,aoi,9,163.242,251.910,used
spare_09_aoi_1,AOI21x1_ASAP7_75t_R,aoi,9,163.566,251.370,used
spare_09_buffer_0,BUFx2_ASAP7_75t_R,buffer,9,160.704,251.370,free
spare_09_flop_0,DFFHQNx1_ASAP7_75t_R,flop,9,159.948,251.640,used
spare_09_flop_1,DFFHQNx1_ASAP7_75t_R,flop,9,160.272,251.910,free
spare_09_flop_2,DFFHQNx1_ASAP7_75t_R,flop,9,162.432,251.370,free
spare_09_inverter_0,INVx1_ASAP7_75t_R,inverter,9,161.028,251.640,used
spare_09_inverter_1,INVx1_ASAP7_75t_R,inverter,9,161.406,251.370,used
spare_09_inverter_2,INVx1_ASAP7_75t_R,inverter,9,163.080,251.910,used
spare_09_mux_0,AO22x1_ASAP7_75t_R,mux,9,163.350,251.640,used
spare_09_mux_1,AO22x1_ASAP7_75t_R,mux,9,161.946,251.640,used
spare_09_nand_0,NAND2x1_ASAP7_75t_R,nand,9,159.732,251.370,used
spare_09_nand_1,NAND2x1_ASAP7_75t_R,nand,9,160.056,251.370,used
spare_09_nand_2,NAND2x1_ASAP7_75t_R,nand,9,161.568,251.370,used
spare_09_nor_0,NOR2x1_ASAP7_75t_R,nor,9,161.946,251.370,used
spare_09_nor_1,NOR2x1_ASAP7_75t_R,nor,9,160.974,251.370,used
spare_09_oai_0,OAI21x1_ASAP7_75t_R,oai,9,157.194,251.100,used
spare_09_oai_1,OAI21x1_ASAP7_75t_R,oai,9,161.514,251.640,used
spare_09_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,9,162.540,251.910,used
spare_09_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,9,157.302,251.370,used
spare_09_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,9,159.570,251.370,free
spare_09_xor_0,XOR2x2_ASAP7_75t_R,xor,9,159.354,251.640,free
spare_10_aoi_0,AOI21x1_ASAP7_75t_R,aoi,10,133.110,309.420,used
spare_10_aoi_1,AOI21x1_ASAP7_75t_R,aoi,10,135.648,309.690,used
spare_10_buffer_0,BUFx2_ASAP7_75t_R,buffer,10,131.814,309.420,used
spare_10_flop_0,DFFHQNx1_ASAP7_75t_R,flop,10,132.030,310.230,used
spare_10_flop_1,DFFHQNx1_ASAP7_75t_R,flop,10,132.678,309.960,used
spare_10_flop_2,DFFHQNx1_ASAP7_75t_R,flop,10,134.244,309.960,free
spare_10_inverter_0,INVx1_ASAP7_75t_R,inverter,10,131.922,308.880,used
spare_10_inverter_1,INVx1_ASAP7_75t_R,inverter,10,133.434,309.150,used
spare_10_inverter_2,INVx1_ASAP7_75t_R,inverter,10,133.650,308.880,used
spare_10_mux_0,AO22x1_ASAP7_75t_R,mux,10,134.460,310.230,used
spare_10_mux_1,AO22x1_ASAP7_75t_R,mux,10,133.758,309.960,used
spare_10_nand_0,NAND2x1_ASAP7_75t_R,nand,10,131.868,308.610,used
spare_10_nand_1,NAND2x1_ASAP7_75t_R,nand,10,132.462,308.610,used
spare_10_nand_2,NAND2x1_ASAP7_75t_R,nand,10,133.056,308.610,used
spare_10_nor_0,NOR2x1_ASAP7_75t_R,nor,10,134.730,308.610,used
spare_10_nor_1,NOR2x1_ASAP7_75t_R,nor,10,131.706,309.150,used
spare_10_oai_0,OAI21x1_ASAP7_75t_R,oai,10,130.950,309.960,used
spare_10_oai_1,OAI21x1_ASAP7_75t_R,oai,10,132.246,309.960,used
spare_10_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,10,132.084,309.420,used
spare_10_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,10,130.518,311.040,free
spare_10_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,10,132.030,311.040,free
spare_10_xor_0,XOR2x2_ASAP7_75t_R,xor,10,131.328,310.230,free
spare_11_aoi_0,AOI21x1_ASAP7_75t_R,aoi,11,162.324,309.420,used
spare_11_aoi_1,AOI21x1_ASAP7_75t_R,aoi,11,163.728,309.420,used
spare_11_buffer_0,BUFx2_ASAP7_75t_R,buffer,11,160.056,309.150,free
spare_11_flop_0,DFFHQNx1_ASAP7_75t_R,flop,11,161.136,310.230,used
spare_11_flop_1,DFFHQNx1_ASAP7_75t_R,flop,11,162.216,310.230,used
spare_11_flop_2,DFFHQNx1_ASAP7_75t_R,flop,11,163.296,310.230,free
spare_11_inverter_0,INVx1_ASAP7_75t_R,inverter,11,161.568,309.150,used
spare_11_inverter_1,INVx1_ASAP7_75t_R,inverter,11,163.080,309.150,used
spare_11_inverter_2,INVx1_ASAP7_75t_R,inverter,11,162.540,309.150,used
spare_11_mux_0,AO22x1_ASAP7_75t_R,mux,11,162.108,309.960,used
spare_11_mux_1,AO22x1_ASAP7_75t_R,mux,11,163.350,309.960,used
spare_11_nand_0,NAND2x1_ASAP7_75t_R,nand,11,160.542,308.610,used
spare_11_nand_1,NAND2x1_ASAP7_75t_R,nand,11,162.108,308.610,used
spare_11_nand_2,NAND2x1_ASAP7_75t_R,nand,11,162.810,308.610,used
spare_11_nor_0,NOR2x1_ASAP7_75t_R,nor,11,163.890,308.610,used
spare_11_nor_1,NOR2x1_ASAP7_75t_R,nor,11,160.326,309.150,used
spare_11_oai_0,OAI21x1_ASAP7_75t_R,oai,11,159.570,309.690,used
spare_11_oai_1,OAI21x1_ASAP7_75t_R,oai,11,160.704,309.960,used
spare_11_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,11,160.920,309.150,used
spare_11_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,11,159.192,311.040,free
spare_11_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,11,160.704,311.040,free
spare_11_xor_0,XOR2x2_ASAP7_75t_R,xor,11,160.542,310.230,free
spare_12_aoi_0,AOI21x1_ASAP7_75t_R,aoi,12,168.534,379.620,free
spare_12_aoi_1,AOI21x1_ASAP7_75t_R,aoi,12,169.614,379.620,free
spare_12_buffer_0,BUFx2_ASAP7_75t_R,buffer,12,166.914,379.620,free
spare_12_flop_0,DFFHQNx1_ASAP7_75t_R,flop,12,167.778,380.970,free
spare_12_flop_1,DFFHQNx1_ASAP7_75t_R,flop,12,168.156,380.700,free
spare_12_flop_2,DFFHQNx1_ASAP7_75t_R,flop,12,169.722,380.700,free
spare_12_inverter_0,INVx1_ASAP7_75t_R,inverter,12,167.508,379.350,free
spare_12_inverter_1,INVx1_ASAP7_75t_R,inverter,12,168.750,379.080,free
spare_12_inverter_2,INVx1_ASAP7_75t_R,inverter,12,168.912,379.080,free
spare_12_mux_0,AO22x1_ASAP7_75t_R,mux,12,168.372,380.160,free
spare_12_mux_1,AO22x1_ASAP7_75t_R,mux,12,169.668,380.160,free
spare_12_nand_0,NAND2x1_ASAP7_75t_R,nand,12,166.860,378.540,free
spare_12_nand_1,NAND2x1_ASAP7_75t_R,nand,12,167.238,378.540,free
spare_12_nand_2,NAND2x1_ASAP7_75t_R,nand,12,167.616,378.540,free
spare_12_nor_0,NOR2x1_ASAP7_75t_R,nor,12,169.128,378.540,free
spare_12_nor_1,NOR2x1_ASAP7_75t_R,nor,12,166.860,379.350,free
spare_12_oai_0,OAI21x1_ASAP7_75t_R,oai,12,165.672,379.890,free
spare_12_oai_1,OAI21x1_ASAP7_75t_R,oai,12,167.508,380.160,free
spare_12_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,12,167.670,379.350,free
spare_12_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,12,165.618,381.240,free
spare_12_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,12,167.130,381.240,free
spare_12_xor_0,XOR2x2_ASAP7_75t_R,xor,12,166.428,380.970,free
spare_13_aoi_0,AOI21x1_ASAP7_75t_R,aoi,13,127.008,380.970,free
spare_13_aoi_1,AOI21x1_ASAP7_75t_R,aoi,13,128.034,381.240,free
spare_13_buffer_0,BUFx2_ASAP7_75t_R,buffer,13,124.308,380.700,free
spare_13_flop_0,DFFHQNx1_ASAP7_75t_R,flop,13,125.496,381.780,free
spare_13_flop_1,DFFHQNx1_ASAP7_75t_R,flop,13,127.062,381.780,free
spare_13_flop_2,DFFHQNx1_ASAP7_75t_R,flop,13,128.196,381.780,free
spare_13_inverter_0,INVx1_ASAP7_75t_R,inverter,13,124.578,380.430,free
spare_13_inverter_1,INVx1_ASAP7_75t_R,inverter,13,127.116,380.700,free
spare_13_inverter_2,INVx1_ASAP7_75t_R,inverter,13,128.466,380.700,free
spare_13_mux_0,AO22x1_ASAP7_75t_R,mux,13,126.198,381.510,free
spare_13_mux_1,AO22x1_ASAP7_75t_R,mux,13,128.142,381.510,free
spare_13_nand_0,NAND2x1_ASAP7_75t_R,nand,13,125.064,379.890,free
spare_13_nand_1,NAND2x1_ASAP7_75t_R,nand,13,125.658,379.890,free
spare_13_nand_2,NAND2x1_ASAP7_75t_R,nand,13,126.198,379.890,free
spare_13_nor_0,NOR2x1_ASAP7_75t_R,nor,13,127.656,379.890,free
spare_13_nor_1,NOR2x1_ASAP7_75t_R,nor,13,124.254,380.430,free
spare_13_oai_0,OAI21x1_ASAP7_75t_R,oai,13,124.308,381.240,free
spare_13_oai_1,OAI21x1_ASAP7_75t_R,oai,13,125.280,381.510,free
spare_13_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,13,124.578,380.700,free
spare_13_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,13,123.714,382.590,free
spare_13_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,13,125.226,382.590,free
spare_13_xor_0,XOR2x2_ASAP7_75t_R,xor,13,124.416,381.780,free
spare_14_aoi_0,AOI21x1_ASAP7_75t_R,aoi,14,129.708,434.160,free
spare_14_aoi_1,AOI21x1_ASAP7_75t_R,aoi,14,130.626,434.160,free
spare_14_buffer_0,BUFx2_ASAP7_75t_R,buffer,14,127.926,434.160,free
spare_14_flop_0,DFFHQNx1_ASAP7_75t_R,flop,14,127.872,435.240,free
spare_14_flop_1,DFFHQNx1_ASAP7_75t_R,flop,14,129.384,435.240,free
spare_14_flop_2,DFFHQNx1_ASAP7_75t_R,flop,14,130.788,434.970,free
spare_14_inverter_0,INVx1_ASAP7_75t_R,inverter,14,128.304,433.890,free
spare_14_inverter_1,INVx1_ASAP7_75t_R,inverter,14,130.248,433.890,free
spare_14_inverter_2,INVx1_ASAP7_75t_R,inverter,14,131.436,433.890,free
spare_14_mux_0,AO22x1_ASAP7_75t_R,mux,14,129.384,434.700,free
spare_14_mux_1,AO22x1_ASAP7_75t_R,mux,14,131.490,434.700,free
spare_14_nand_0,NAND2x1_ASAP7_75t_R,nand,14,127.926,433.080,free
spare_14_nand_1,NAND2x1_ASAP7_75t_R,nand,14,128.304,433.080,free
spare_14_nand_2,NAND2x1_ASAP7_75t_R,nand,14,128.790,432.810,free
spare_14_nor_0,NOR2x1_ASAP7_75t_R,nor,14,131.490,432.810,free
spare_14_nor_1,NOR2x1_ASAP7_75t_R,nor,14,127.926,433.890,free
spare_14_oai_0,OAI21x1_ASAP7_75t_R,oai,14,126.846,434.430,free
spare_14_oai_1,OAI21x1_ASAP7_75t_R,oai,14,128.790,434.700,free
spare_14_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,14,128.304,434.160,free
spare_14_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,14,126.576,435.780,free
spare_14_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,14,128.088,435.780,free
spare_14_xor_0,XOR2x2_ASAP7_75t_R,xor,14,127.278,435.240,free
spare_15_aoi_0,AOI21x1_ASAP7_75t_R,aoi,15,167.346,434.160,free
spare_15_aoi_1,AOI21x1_ASAP7_75t_R,aoi,15,168.642,434.160,free
spare_15_buffer_0,BUFx2_ASAP7_75t_R,buffer,15,165.510,433.890,free
spare_15_flop_0,DFFHQNx1_ASAP7_75t_R,flop,15,165.834,434.970,free
spare_15_flop_1,DFFHQNx1_ASAP7_75t_R,flop,15,167.238,434.970,free
spare_15_flop_2,DFFHQNx1_ASAP7_75t_R,flop,15,168.480,434.970,free
spare_15_inverter_0,INVx1_ASAP7_75t_R,inverter,15,166.536,433.890,free
spare_15_inverter_1,INVx1_ASAP7_75t_R,inverter,15,166.698,433.890,free
spare_15_inverter_2,INVx1_ASAP7_75t_R,inverter,15,167.508,433.890,free
spare_15_mux_0,AO22x1_ASAP7_75t_R,mux,15,167.238,434.700,free
spare_15_mux_1,AO22x1_ASAP7_75t_R,mux,15,168.696,434.700,free
spare_15_nand_0,NAND2x1_ASAP7_75t_R,nand,15,165.510,432.810,free
spare_15_nand_1,NAND2x1_ASAP7_75t_R,nand,15,166.158,432.810,free
spare_15_nand_2,NAND2x1_ASAP7_75t_R,nand,15,167.292,432.810,free
spare_15_nor_0,NOR2x1_ASAP7_75t_R,nor,15,167.616,432.810,free
spare_15_nor_1,NOR2x1_ASAP7_75t_R,nor,15,165.024,433.890,free
spare_15_oai_0,OAI21x1_ASAP7_75t_R,oai,15,164.538,434.700,free
spare_15_oai_1,OAI21x1_ASAP7_75t_R,oai,15,165.780,434.700,free
spare_15_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,15,166.158,434.160,free
spare_15_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,15,164.160,435.780,free
spare_15_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,15,165.672,435.780,free
spare_15_xor_0,XOR2x2_ASAP7_75t_R,xor,15,165.240,434.970,free
spare_16_aoi_0,AOI21x1_ASAP7_75t_R,aoi,16,146.934,550.260,free
spare_16_aoi_1,AOI21x1_ASAP7_75t_R,aoi,16,148.932,550.530,free
spare_16_buffer_0,BUFx2_ASAP7_75t_R,buffer,16,145.206,549.990,free
spare_16_flop_0,DFFHQNx1_ASAP7_75t_R,flop,16,145.476,550.260,free
spare_16_flop_1,DFFHQNx1_ASAP7_75t_R,flop,16,147.204,550.530,free
spare_16_flop_2,DFFHQNx1_ASAP7_75t_R,flop,16,149.202,550.260,free
spare_16_inverter_0,INVx1_ASAP7_75t_R,inverter,16,144.882,550.260,free
spare_16_inverter_1,INVx1_ASAP7_75t_R,inverter,16,148.554,550.260,free
spare_16_inverter_2,INVx1_ASAP7_75t_R,inverter,16,148.716,550.260,free
spare_16_mux_0,AO22x1_ASAP7_75t_R,mux,16,148.446,550.800,free
spare_16_mux_1,AO22x1_ASAP7_75t_R,mux,16,149.796,550.530,free
spare_16_nand_0,NAND2x1_ASAP7_75t_R,nand,16,145.476,549.990,free
spare_16_nand_1,NAND2x1_ASAP7_75t_R,nand,16,145.962,549.990,free
spare_16_nand_2,NAND2x1_ASAP7_75t_R,nand,16,146.988,549.990,free
spare_16_nor_0,NOR2x1_ASAP7_75t_R,nor,16,148.176,549.990,free
spare_16_nor_1,NOR2x1_ASAP7_75t_R,nor,16,145.044,550.260,free
spare_16_oai_0,OAI21x1_ASAP7_75t_R,oai,16,144.450,550.530,free
spare_16_oai_1,OAI21x1_ASAP7_75t_R,oai,16,145.152,550.530,free
spare_16_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,16,146.286,549.990,free
spare_16_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,16,143.640,550.800,free
spare_16_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,16,144.504,550.800,free
spare_16_xor_0,XOR2x2_ASAP7_75t_R,xor,16,143.910,550.800,free
