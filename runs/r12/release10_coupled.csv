mode,check,class,quiet_ps,coupled_ps,change_ps,worst_coupled_end,nets_losing_most_ps
func,hold_ff,block_internal,9.6,6.7,-2.9,u_slice0/u_egress.station_q[106]$_DFF_P_/SI,u_slice7/_04360_:0.1 u_slice2/_03053_:0.0 u_slice1/_03053_:0.0 u_slice4/_03053_:0.0
func,hold_ff,bus_arb_credit,27.8,12.8,-15.0,u_arbiter.credit_q[1]$_DFF_P_/D,net6773:26.9 net3960:22.9 net3734:21.9 net5967:20.9 net3283:19.1
func,hold_ff,bus_arb_gnt,71.4,51.1,-20.3,u_slice6/u_hol.grant_q[7]$_DFFE_PP_/D,_03989_:21.8 net4846:19.0 net7246:18.6 net4845:18.2 net4515:17.9
func,hold_ff,bus_arb_req,24.4,14.4,-9.9,u_arbiter.request_q[9]$_DFF_P_/D,_03225_:14.1 _03223_:13.7 _03229_:13.6 _03224_:13.1 _02615_:13.0
func,hold_ff,bus_csr,65.6,46.1,-19.5,u_slice6/u_group_table.bus_valid_q$_DFF_P_/D,_03712_:16.4 net4210:13.6 net5555:13.5 _04122_:13.3 _03696_:11.8
func,hold_ff,bus_csr_rdata,54.0,41.8,-12.2,u_csr_core.read_data_q[19]$_DFFE_PP_/D,_03383_:18.0 _02931_:14.2 _02929_:14.0 _03540_:13.4 _03537_:12.7
func,hold_ff,bus_rst_n,106.5,70.3,-36.2,u_slice3/reset_q$_DFF_P_/D,net4191:22.8 net4189:21.6 net5945:20.9 net4190:20.7 net5946:20.3
func,hold_ff,bus_slot_start,45.2,32.9,-12.4,u_slice6/slot_q$_SDFF_PP0_/D,net2433:14.0 net2430:13.2 _04123_:13.0 _03684_:10.5 _04262_:9.9
func,hold_ff,bus_xbi_beat,17.7,8.1,-9.6,u_crossbar.in_q[337]$_DFF_P_/D,_03483_:16.7 _03500_:16.4 _03368_:16.2 _03504_:16.1 _03486_:15.9
func,hold_ff,bus_xbo_beat,49.0,29.5,-19.6,u_slice6/u_egress.station_valid_q$_DFF_P_/D,_03951_:13.4 _03954_:11.5 _04445_:11.4 _03947_:10.6 _03965_:10.4
func,hold_ff,port_apb_in,18.4,13.9,-4.5,u_csr_apb.command_addr_q[13]$_DFFE_PP_/D,net1161:5.2 net1163:4.7 net1141:4.2 net1142:3.9 net1143:3.9
func,hold_ff,port_apb_out,51.4,47.6,-3.8,pready,net2257:12.2 prdata[24]:11.7 net2254:11.7 net2255:11.5 prdata[29]:11.5
func,hold_ff,port_egress,23.9,14.4,-9.5,egr7_beat[80],net2195:9.3 net1687:8.6 net2183:8.5 net2203:8.4 net2159:8.3
func,hold_ff,port_egress_credit,17.8,-1.8,-19.6,u_slice3/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:15.0 u_slice2/net33:14.8 u_slice4/net33:14.5 u_slice5/net33:14.5 u_slice6/net33:14.4
func,hold_ff,port_ingress,13.9,-4.6,-18.5,u_slice5/u_ingress.station_beat_q[101]$_DFF_P_/D,u_slice6/net167:15.2 u_slice4/net167:14.4 u_slice0/net167:14.3 u_slice5/net36:14.0 u_slice6/net36:14.0
func,hold_ff,port_ingress_credit,58.4,34.8,-23.7,ing7_credit,net2231:15.1 net2232:15.1 net2233:15.1 net2229:15.1 net2228:15.0
func,hold_ff,port_reset_out,41.3,20.2,-21.1,core_rst_n,net3282:11.7 core_rst_n:8.3 net1193:0.9
func,hold_ff,port_scan_in,13.4,4.8,-8.6,u_csr_core.u_request_sync.stage1_q$_DFF_P_/SI,u_slice5/net176:10.7 u_slice2/net176:10.6 u_slice7/net176:10.5 u_slice3/net176:10.5 net5709:10.1
func,hold_ff,port_scan_out,6.3,0.3,-6.1,scan_out[16],net2271:16.8 net2272:15.6 net2278:14.7 net2279:14.3 net5728:14.1
func,hold_ff,port_unicast_in,37.1,32.0,-5.1,u_unicast.north_q[0]$_DFFE_PP_/D,net1187:3.1 net1185:2.8 net1188:2.5 net1192:2.5 net1191:2.5
func,hold_ff,port_unicast_out,9.1,5.4,-3.7,uc_sof,net2284:0.2 uc_sof:0.2
func,hold_ff,spine_internal,11.1,1.9,-9.2,u_crossbar.out_q[968]$_DFF_P_/SI,net2630:15.7 net5573:14.7 net2755:11.6 net2749:8.8 net2504:8.5
func,hold_ss,block_internal,31.5,27.9,-3.6,u_slice7/u_egress.buffer_q[1695]$_DFF_P_/SI,u_slice7/_03301_:0.1 u_slice2/_03301_:0.1 u_slice5/_03301_:0.0
func,hold_ss,bus_arb_credit,70.6,48.0,-22.5,u_arbiter.credit_q[1]$_DFF_P_/D,net6773:65.4 net3960:52.1 net3283:45.1 net6772:44.3 net3734:43.2
func,hold_ss,bus_arb_gnt,177.9,130.7,-47.2,u_slice5/u_hol.grant_q[4]$_DFFE_PP_/D,_03989_:44.0 net4846:40.7 net4828:39.3 net4830:38.3 net8058:38.2
func,hold_ss,bus_arb_req,73.6,54.5,-19.0,u_arbiter.request_q[9]$_DFF_P_/D,_03225_:28.2 _03223_:27.1 _03229_:27.1 _03224_:26.2 _02615_:25.9
func,hold_ss,bus_csr,151.8,127.3,-24.5,u_slice7/u_group_table.bus_wdata_q[0]$_DFF_P_/D,_03712_:36.5 net5555:35.5 net5556:25.9 net4210:24.8 _03696_:24.5
func,hold_ss,bus_csr_rdata,132.3,107.2,-25.1,u_csr_core.read_data_q[19]$_DFFE_PP_/D,_03383_:42.0 _02931_:28.1 _02929_:27.8 _03540_:26.7 _03537_:25.1
func,hold_ss,bus_rst_n,244.8,168.1,-76.7,u_slice3/reset_q$_DFF_P_/D,net4191:49.1 net4190:43.9 net5946:42.1 net4189:39.0 net5945:38.9
func,hold_ss,bus_slot_start,129.3,102.9,-26.4,u_slice6/slot_q$_SDFF_PP0_/D,net2433:31.6 net2430:30.0 _04123_:26.7 net2431:21.5 _03684_:20.5
func,hold_ss,bus_xbi_beat,56.5,37.3,-19.2,u_crossbar.in_q[349]$_DFF_P_/D,_03518_:39.8 _03483_:35.5 _03505_:35.2 _03500_:34.0 _03504_:33.1
func,hold_ss,bus_xbo_beat,130.7,98.4,-32.3,u_slice6/u_egress.station_valid_q$_DFF_P_/D,_03946_:30.6 _03954_:23.9 _04445_:23.0 _03846_:22.9 _03947_:21.9
func,hold_ss,port_apb_in,48.2,39.0,-9.2,u_csr_apb.command_addr_q[13]$_DFFE_PP_/D,net1163:9.4 net1147:9.3 net1141:8.6 net1146:7.9 net1142:7.9
func,hold_ss,port_apb_out,128.3,119.9,-8.4,pready,net2257:27.6 net2254:24.7 net2255:24.4 net2251:23.7 net2258:23.1
func,hold_ss,port_egress,83.3,65.7,-17.6,egr7_beat[68],net2183:15.4 net2202:15.2 net2159:15.1 net1667:14.9 net2181:14.6
func,hold_ss,port_egress_credit,55.7,10.0,-45.7,u_slice3/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:33.3 u_slice0/net33:33.3 u_slice4/net33:33.3 u_slice6/net33:33.2 u_slice5/net33:33.2
func,hold_ss,port_ingress,55.7,19.3,-36.4,u_slice3/u_ingress.station_beat_q[21]$_DFF_P_/D,u_slice1/net163:32.0 u_slice2/net163:31.9 u_slice3/net167:31.1 u_slice7/net167:31.1 u_slice3/net164:30.8
func,hold_ss,port_ingress_credit,141.3,92.0,-49.2,ing7_credit,net2232:33.0 net2226:32.6 net2228:32.6 net2229:32.5 net2231:32.5
func,hold_ss,port_reset_out,103.9,58.1,-45.8,core_rst_n,net3282:26.3 core_rst_n:16.9 net1193:2.3 _02455_:0.1
func,hold_ss,port_scan_in,46.3,29.6,-16.7,u_csr_core.u_request_sync.stage1_q$_DFF_P_/SI,u_slice5/net176:21.0 u_slice6/net176:20.9 u_slice7/net176:20.8 u_slice2/net176:20.8 u_slice3/net176:20.7
func,hold_ss,port_scan_out,35.5,20.3,-15.2,scan_out[16],net2271:34.9 net2279:32.4 net2272:32.4 net2278:29.5 net5728:29.5
func,hold_ss,port_unicast_in,102.2,89.5,-12.7,u_unicast.north_q[0]$_DFFE_PP_/D,net1187:7.6 net1185:6.6 net1188:6.0 net1191:6.0 net1192:5.9
func,hold_ss,port_unicast_out,41.0,32.4,-8.6,uc_sof,uc_sof:0.4 net2284:0.3
func,hold_ss,spine_internal,42.2,23.9,-18.3,u_crossbar.out_q[631]$_DFF_P_/SI,net5573:33.8 net2630:31.2 net2755:23.3 net2617:22.8 net2749:18.0
func,setup_ss,block_internal,109.2,-12.1,-121.3,u_slice2/u_ingress.check_q[0]$_DFFE_PP_/D,u_slice7/_05960_:42.7 u_slice7/net957:31.7 u_slice4/net957:31.5 u_slice1/net957:31.5 u_slice2/net957:31.4
func,setup_ss,bus_arb_credit,566.7,357.0,-209.7,u_arbiter.credit_q[0]$_DFF_P_/D,net3960:88.5 net3283:77.2 net6773:74.0 _03221_:65.2 _02609_:61.4
func,setup_ss,bus_arb_gnt,345.4,91.6,-253.8,u_slice4/u_hol.grant_q[1]$_DFFE_PP_/D,_03847_:128.8 _04403_:116.2 net8059:115.3 net7303:104.6 net7266:101.5
func,setup_ss,bus_arb_req,556.7,358.8,-197.9,u_arbiter.request_q[7]$_DFF_P_/D,net3291:71.6 net6607:70.4 net6784:66.0 net6601:61.7 net6781:60.9
func,setup_ss,bus_csr,200.8,-121.3,-322.1,u_slice4/u_group_table.bus_wdata_q[6]$_DFF_P_/D,net4259:84.6 _03712_:77.1 net5951:75.3 net4365:72.0 net4177:64.7
func,setup_ss,bus_csr_rdata,235.1,-1.4,-236.5,u_csr_core.read_data_q[0]$_DFFE_PP_/D,net6687:110.2 net6863:109.1 net6685:96.2 _02618_:95.7 net6683:94.7
func,setup_ss,bus_rst_n,212.9,-69.2,-282.1,u_slice4/reset_q$_DFF_P_/D,net5945:65.2 net5946:58.3 net4190:35.0 net4189:34.0 _03683_:30.7
func,setup_ss,bus_slot_start,649.7,515.5,-134.2,u_slice0/slot_q$_SDFF_PP0_/D,net2433:44.7 _04123_:42.8 net2430:38.2 net2431:26.5 _04679_:22.9
func,setup_ss,bus_xbi_beat,550.8,323.8,-227.0,u_crossbar.in_q[934]$_DFF_P_/D,net3350:85.2 _02482_:74.9 _02943_:74.6 net3373:74.0 net6981:73.0
func,setup_ss,bus_xbo_beat,403.2,139.3,-263.9,u_slice3/u_egress.station_q[116]$_DFF_P_/D,_04692_:101.4 _04377_:89.9 _04138_:83.1 _04806_:81.8 _04805_:78.8
func,setup_ss,port_apb_in,5518.0,5415.0,-103.0,u_csr_apb.command_addr_q[1]$_DFFE_PP_/D,_09837_:40.0 _09869_:40.0 _09847_:39.0 _09846_:39.0 _09838_:39.0
func,setup_ss,port_apb_out,5632.0,5436.0,-196.0,prdata[10],net5424:59.2 net5426:57.1 prdata[8]:48.6 prdata[6]:48.2 net2253:47.8
func,setup_ss,port_egress,171.9,49.7,-122.2,egr5_beat[87],net2210:50.8 net1436:50.2 net1694:49.4 net1565:49.1 net1952:48.3
func,setup_ss,port_egress_credit,206.9,132.8,-74.1,u_slice4/u_egress.egr_credit_q$_DFF_P_/D,u_slice2/net33:44.0 u_slice3/net33:44.0 u_slice4/net33:43.0 u_slice1/net33:43.0 u_slice0/net33:43.0
func,setup_ss,port_ingress,229.9,184.6,-45.3,u_slice5/u_ingress.station_beat_q[26]$_DFF_P_/D,u_slice5/net75:41.0 u_slice0/net72:38.0 u_slice5/net173:20.0 u_slice5/net80:19.0 u_slice6/net79:19.0
func,setup_ss,port_ingress_credit,272.5,178.4,-94.1,ing5_credit,net2232:54.1 net2229:53.6 net2233:52.9 net2228:52.9 net2230:52.9
func,setup_ss,port_reset_in,359.3,285.3,-74.0,u_reset.distribution_q$_DFF_P_/D,net5836:43.1 net1154:40.0 _10191_:30.0 net1165:15.5 presetn:3.0
func,setup_ss,port_reset_out,270.5,201.1,-69.4,core_rst_n,net3282:26.9 core_rst_n:25.0 net1193:2.4 _02455_:0.0
func,setup_ss,port_scan_in,78.5,-24.7,-103.2,u_slice4/u_egress.buffer_q[495]$_DFF_P_/SI,net8644:36.0 net8018:30.0 net5939:30.0 u_slice0/net176:27.0 u_slice4/net176:26.0
func,setup_ss,port_scan_out,84.4,-50.2,-134.6,scan_out[2],net2271:43.2 net2272:39.6 net2277:37.2 net5728:36.7 net2276:36.1
func,setup_ss,port_unicast_in,116.5,87.8,-28.7,u_unicast.north_q[5]$_DFFE_PP_/D,net8302:17.0 net8297:17.0 net8287:16.0 net8317:16.0 net8312:16.0
func,setup_ss,port_unicast_out,284.7,258.3,-26.4,uc_sof,uc_sof:0.5 net2284:0.2 _02440_:0.1
func,setup_ss,spine_internal,141.5,-140.5,-282.0,u_crossbar.out_q[29]$_DFF_P_/D,_03847_:128.8 _04403_:116.2 net8053:67.5 net7275:66.7 net7274:57.0
shift,hold_ff,block_internal,9.6,6.7,-2.9,u_slice0/u_egress.station_q[106]$_DFF_P_/SI,u_slice7/_04360_:0.1 u_slice2/_03053_:0.0 u_slice1/_03053_:0.0 u_slice4/_03053_:0.0
shift,hold_ff,bus_arb_credit,27.8,12.8,-15.0,u_arbiter.credit_q[1]$_DFF_P_/D,net6773:26.9 net3960:22.9 net3734:21.9 net5967:20.9 net3283:19.1
shift,hold_ff,bus_arb_gnt,71.4,51.1,-20.3,u_slice6/u_hol.grant_q[7]$_DFFE_PP_/D,_03989_:21.8 net4846:19.0 net7246:18.6 net4845:18.2 net4515:17.9
shift,hold_ff,bus_arb_req,24.4,14.4,-9.9,u_arbiter.request_q[9]$_DFF_P_/D,_03225_:14.1 _03223_:13.7 _03229_:13.6 _03224_:13.1 _02615_:13.0
shift,hold_ff,bus_csr,65.6,46.1,-19.5,u_slice6/u_group_table.bus_valid_q$_DFF_P_/D,_03712_:16.4 net4210:13.6 net5555:13.5 _04122_:13.3 _03696_:11.8
shift,hold_ff,bus_csr_rdata,54.0,41.8,-12.2,u_csr_core.read_data_q[19]$_DFFE_PP_/D,_03383_:18.0 _02931_:14.2 _02929_:14.0 _03540_:13.4 _03537_:12.7
shift,hold_ff,bus_rst_n,106.5,70.3,-36.2,u_slice3/reset_q$_DFF_P_/D,net4191:22.8 net4189:21.6 net5945:20.9 net4190:20.7 net5946:20.3
shift,hold_ff,bus_slot_start,45.2,32.9,-12.4,u_slice6/slot_q$_SDFF_PP0_/D,net2433:14.0 net2430:13.2 _04123_:13.0 _03684_:10.5 _04262_:9.9
shift,hold_ff,bus_xbi_beat,17.7,8.1,-9.6,u_crossbar.in_q[337]$_DFF_P_/D,_03483_:16.7 _03500_:16.4 _03368_:16.2 _03504_:16.1 _03486_:15.9
shift,hold_ff,bus_xbo_beat,49.0,29.5,-19.6,u_slice6/u_egress.station_valid_q$_DFF_P_/D,_03951_:13.4 _03954_:11.5 _04445_:11.4 _03947_:10.6 _03965_:10.4
shift,hold_ff,port_apb_in,18.4,13.9,-4.5,u_csr_apb.command_addr_q[13]$_DFFE_PP_/D,net1161:5.2 net1163:4.7 net1141:4.2 net1142:3.9 net1143:3.9
shift,hold_ff,port_apb_out,51.4,47.6,-3.8,pready,net2257:12.2 prdata[24]:11.7 net2254:11.7 net2255:11.5 prdata[29]:11.5
shift,hold_ff,port_egress,23.9,14.4,-9.5,egr7_beat[80],net2195:9.3 net1687:8.6 net2183:8.5 net2203:8.4 net2159:8.3
shift,hold_ff,port_egress_credit,17.8,-1.8,-19.6,u_slice3/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:15.0 u_slice2/net33:14.8 u_slice4/net33:14.5 u_slice5/net33:14.5 u_slice6/net33:14.4
shift,hold_ff,port_ingress,13.9,-4.6,-18.5,u_slice5/u_ingress.station_beat_q[101]$_DFF_P_/D,u_slice6/net167:15.2 u_slice4/net167:14.4 u_slice0/net167:14.3 u_slice5/net36:14.0 u_slice6/net36:14.0
shift,hold_ff,port_ingress_credit,58.4,34.8,-23.7,ing7_credit,net2231:15.1 net2232:15.1 net2233:15.1 net2229:15.1 net2228:15.0
shift,hold_ff,port_reset_out,41.3,20.2,-21.1,core_rst_n,net3282:11.7 core_rst_n:8.3 net1193:0.9
shift,hold_ff,port_scan_in,13.4,-0.1,-13.5,u_crossbar.in_q[464]$_DFF_P_/SE,net5870:8.9 net2306:7.1 net7745:6.0 net7538:5.4 net7758:4.8
shift,hold_ff,port_scan_out,6.3,0.3,-6.1,scan_out[16],net2271:16.8 net2272:15.6 net2278:14.7 net2279:14.3 net5728:14.1
shift,hold_ff,port_unicast_in,37.1,32.0,-5.1,u_unicast.north_q[0]$_DFFE_PP_/D,net1187:3.1 net1185:2.8 net1188:2.5 net1192:2.5 net1191:2.5
shift,hold_ff,port_unicast_out,9.1,5.4,-3.7,uc_sof,net2284:0.2 uc_sof:0.2
shift,hold_ff,spine_internal,11.1,1.9,-9.2,u_crossbar.out_q[968]$_DFF_P_/SI,net2630:15.7 net5573:14.7 net2755:11.6 net2749:8.8 net2504:8.5
shift,hold_ss,block_internal,31.5,27.9,-3.6,u_slice7/u_egress.buffer_q[1695]$_DFF_P_/SI,u_slice7/_03301_:0.1 u_slice2/_03301_:0.1 u_slice5/_03301_:0.0
shift,hold_ss,bus_arb_credit,70.6,48.0,-22.5,u_arbiter.credit_q[1]$_DFF_P_/D,net6773:65.4 net3960:52.1 net3283:45.1 net6772:44.3 net3734:43.2
shift,hold_ss,bus_arb_gnt,177.9,130.7,-47.2,u_slice5/u_hol.grant_q[4]$_DFFE_PP_/D,_03989_:44.0 net4846:40.7 net4828:39.3 net4830:38.3 net8058:38.2
shift,hold_ss,bus_arb_req,73.6,54.5,-19.0,u_arbiter.request_q[9]$_DFF_P_/D,_03225_:28.2 _03223_:27.1 _03229_:27.1 _03224_:26.2 _02615_:25.9
shift,hold_ss,bus_csr,151.8,127.3,-24.5,u_slice7/u_group_table.bus_wdata_q[0]$_DFF_P_/D,_03712_:36.5 net5555:35.5 net5556:25.9 net4210:24.8 _03696_:24.5
shift,hold_ss,bus_csr_rdata,132.3,107.2,-25.1,u_csr_core.read_data_q[19]$_DFFE_PP_/D,_03383_:42.0 _02931_:28.1 _02929_:27.8 _03540_:26.7 _03537_:25.1
shift,hold_ss,bus_rst_n,244.8,168.1,-76.7,u_slice3/reset_q$_DFF_P_/D,net4191:49.1 net4190:43.9 net5946:42.1 net4189:39.0 net5945:38.9
shift,hold_ss,bus_slot_start,129.3,102.9,-26.4,u_slice6/slot_q$_SDFF_PP0_/D,net2433:31.6 net2430:30.0 _04123_:26.7 net2431:21.5 _03684_:20.5
shift,hold_ss,bus_xbi_beat,56.5,37.3,-19.2,u_crossbar.in_q[349]$_DFF_P_/D,_03518_:39.8 _03483_:35.5 _03505_:35.2 _03500_:34.0 _03504_:33.1
shift,hold_ss,bus_xbo_beat,130.7,98.4,-32.3,u_slice6/u_egress.station_valid_q$_DFF_P_/D,_03946_:30.6 _03954_:23.9 _04445_:23.0 _03846_:22.9 _03947_:21.9
shift,hold_ss,port_apb_in,48.2,39.0,-9.2,u_csr_apb.command_addr_q[13]$_DFFE_PP_/D,net1163:9.4 net1147:9.3 net1141:8.6 net1146:7.9 net1142:7.9
shift,hold_ss,port_apb_out,128.3,119.9,-8.4,pready,net2257:27.6 net2254:24.7 net2255:24.4 net2251:23.7 net2258:23.1
shift,hold_ss,port_egress,83.3,65.7,-17.6,egr7_beat[68],net2183:15.4 net2202:15.2 net2159:15.1 net1667:14.9 net2181:14.6
shift,hold_ss,port_egress_credit,55.7,10.0,-45.7,u_slice3/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:33.3 u_slice0/net33:33.3 u_slice4/net33:33.3 u_slice6/net33:33.2 u_slice5/net33:33.2
shift,hold_ss,port_ingress,55.7,19.3,-36.4,u_slice3/u_ingress.station_beat_q[21]$_DFF_P_/D,u_slice1/net163:32.0 u_slice2/net163:31.9 u_slice3/net167:31.1 u_slice7/net167:31.1 u_slice3/net164:30.8
shift,hold_ss,port_ingress_credit,141.3,92.0,-49.2,ing7_credit,net2232:33.0 net2226:32.6 net2228:32.6 net2229:32.5 net2231:32.5
shift,hold_ss,port_reset_out,103.9,58.1,-45.8,core_rst_n,net3282:26.3 core_rst_n:16.9 net1193:2.3 _02455_:0.1
shift,hold_ss,port_scan_in,33.2,-14.4,-47.6,u_crossbar.in_q[464]$_DFF_P_/SE,net2306:13.5 net7745:10.1 net7538:9.9 net7760:8.6 net7758:8.3
shift,hold_ss,port_scan_out,35.5,20.3,-15.2,scan_out[16],net2271:34.9 net2279:32.4 net2272:32.4 net2278:29.5 net5728:29.5
shift,hold_ss,port_unicast_in,102.2,89.5,-12.7,u_unicast.north_q[0]$_DFFE_PP_/D,net1187:7.6 net1185:6.6 net1188:6.0 net1191:6.0 net1192:5.9
shift,hold_ss,port_unicast_out,41.0,32.4,-8.6,uc_sof,uc_sof:0.4 net2284:0.3
shift,hold_ss,spine_internal,42.2,23.9,-18.3,u_crossbar.out_q[631]$_DFF_P_/SI,net5573:33.8 net2630:31.2 net2755:23.3 net2617:22.8 net2749:18.0
shift,setup_ss,block_internal,8933.0,8798.0,-135.0,u_slice5/u_ingress.check_q[0]$_DFFE_PP_/D,u_slice1/net957:35.2 u_slice2/net957:35.1 u_slice7/net957:34.5 u_slice6/net957:33.3 u_slice5/net957:33.3
shift,setup_ss,bus_arb_credit,9391.0,9161.0,-230.0,u_arbiter.credit_q[0]$_DFF_P_/D,net3960:100.4 net3283:84.0 net6773:81.0 _03221_:69.9 _02609_:67.6
shift,setup_ss,bus_arb_gnt,9169.0,8894.0,-275.0,u_slice4/u_hol.grant_q[1]$_DFFE_PP_/D,_03847_:128.1 _04403_:120.4 net8059:119.3 net7303:108.9 net7266:106.2
shift,setup_ss,bus_arb_req,9381.0,9162.0,-219.0,u_arbiter.request_q[7]$_DFF_P_/D,net6607:83.4 net3291:78.0 net6603:76.0 net6601:72.7 net6775:71.3
shift,setup_ss,bus_csr,9025.0,8682.0,-343.0,u_slice4/u_group_table.bus_wdata_q[6]$_DFF_P_/D,net4259:89.6 net5951:78.9 _03712_:74.2 net4177:72.7 net4365:72.0
shift,setup_ss,bus_csr_rdata,9059.0,8788.0,-271.0,u_csr_core.read_data_q[0]$_DFFE_PP_/D,net6687:114.5 net6685:101.2 _02618_:99.8 net6683:98.9 net6681:88.8
shift,setup_ss,bus_rst_n,9037.0,8732.0,-305.0,u_slice4/reset_q$_DFF_P_/D,net5945:67.7 net5946:63.3 net4190:36.0 net4189:34.0 _03683_:28.2
shift,setup_ss,bus_slot_start,9474.0,9324.0,-150.0,u_slice0/slot_q$_SDFF_PP0_/D,net2433:44.6 net2430:42.4 _04123_:41.0 _03684_:24.6 net2431:24.3
shift,setup_ss,bus_xbi_beat,9375.0,9128.0,-247.0,u_crossbar.in_q[934]$_DFF_P_/D,net3350:95.2 net3373:89.0 _02482_:81.1 net6735:80.0 net6981:78.0
shift,setup_ss,bus_xbo_beat,9227.0,8945.0,-282.0,u_slice3/u_egress.station_q[116]$_DFF_P_/D,_04692_:105.8 _04377_:92.8 _04138_:86.9 _04805_:86.1 _04806_:86.0
shift,setup_ss,port_apb_in,4518.0,4446.0,-72.0,u_csr_apb.command_addr_q[1]$_DFFE_PP_/D,net5422:27.0 _09833_:14.0 _09834_:12.0 _09835_:8.0 _09837_:6.0
shift,setup_ss,port_apb_out,4632.0,4604.0,-28.0,prdata[10],prdata[8]:11.1 prdata[6]:11.1 net5424:10.3 net5426:10.0 prdata[15]:9.4
shift,setup_ss,port_egress,4586.0,4459.0,-127.0,egr5_beat[87],net2210:54.8 net1436:54.5 net1307:53.7 net1694:53.5 net1565:53.4
shift,setup_ss,port_egress_credit,4621.0,4539.0,-82.0,u_slice4/u_egress.egr_credit_q$_DFF_P_/D,u_slice2/net33:47.0 u_slice4/net33:46.0 u_slice0/net33:46.0 u_slice3/net33:46.0 u_slice1/net33:45.0
shift,setup_ss,port_ingress,4584.0,4532.0,-52.0,u_slice5/u_ingress.station_beat_q[21]$_DFF_P_/D,u_slice2/net167:47.0 u_slice5/net75:43.0 u_slice0/net75:43.0 u_slice0/net72:39.0 u_slice5/net173:21.0
shift,setup_ss,port_ingress_credit,4627.0,4524.0,-103.0,ing5_credit,net2232:58.4 net2229:57.9 net2230:57.8 net2226:57.8 net2228:57.6
shift,setup_ss,port_reset_in,4416.0,4392.0,-24.0,u_csr_apb.prdata_q[2]$_DFF_P_/D,_04824_:7.0 _04827_:5.0 net6594:4.0 _04823_:4.0 _04829_:4.0
shift,setup_ss,port_reset_out,4683.0,4608.0,-75.0,core_rst_n,core_rst_n:27.4 net3282:25.9 net1193:2.3
shift,setup_ss,port_scan_in,3987.0,3774.0,-213.0,u_slice4/u_cell_store.raw_payload_q[3]$_DFF_P_/SE,net7879:50.0 net7880:29.0 net7881:26.0 u_slice4/net837:20.0 u_slice4/net716:11.0
shift,setup_ss,port_scan_out,4496.0,4341.0,-155.0,scan_out[2],net2271:48.8 net2272:45.4 net5728:43.7 net2277:42.5 net2278:41.6
shift,setup_ss,port_unicast_in,4591.0,4557.0,-34.0,u_unicast.north_q[5]$_DFFE_PP_/D,net8302:20.0 net8297:20.0 net8287:20.0 net8312:20.0 net8292:20.0
shift,setup_ss,port_unicast_out,4759.0,4729.0,-30.0,uc_sof,uc_sof:0.4 net2284:0.3 _02440_:0.0
shift,setup_ss,spine_internal,8966.0,8659.0,-307.0,u_crossbar.out_q[29]$_DFF_P_/D,_03847_:128.1 _04403_:120.4 net8053:76.5 net7275:74.7 net7274:57.0
