level,class,hold_buffers,delay_cells
mre_slice,SI hops,143,0
mre_slice,arb_gnt,0,0
mre_slice,clk,0,0
mre_slice,csr_addr,38,0
mre_slice,csr_sel,7,0
mre_slice,csr_valid,0,0
mre_slice,csr_wdata,28,0
mre_slice,csr_write,3,0
mre_slice,egr_credit,0,0
mre_slice,ing_beat,392,0
mre_slice,ing_gid,45,0
mre_slice,ing_valid,0,0
mre_slice,rst_n,2,0
mre_slice,scan_en,9,0
mre_slice,scan_in,0,0
mre_slice,slot_start,0,0
mre_slice,xbo_beat,343,0
mre_slice,xbo_valid,0,0
mre_slice,rest,815,0
mre_top,SI hops,21,0
mre_top,clk,0,0
mre_top,egr0_credit,0,0
mre_top,egr1_credit,0,0
mre_top,egr2_credit,0,0
mre_top,egr3_credit,0,0
mre_top,egr4_credit,0,0
mre_top,egr5_credit,0,0
mre_top,egr6_credit,0,0
mre_top,egr7_credit,0,0
mre_top,ing0_beat,0,53
mre_top,ing0_gid,0,1
mre_top,ing0_valid,0,1
mre_top,ing1_beat,0,0
mre_top,ing1_gid,0,0
mre_top,ing1_valid,0,0
mre_top,ing2_beat,0,0
mre_top,ing2_gid,0,0
mre_top,ing2_valid,0,0
mre_top,ing3_beat,16,80
mre_top,ing3_gid,0,4
mre_top,ing3_valid,0,1
mre_top,ing4_beat,0,13
mre_top,ing4_gid,0,0
mre_top,ing4_valid,0,0
mre_top,ing5_beat,0,0
mre_top,ing5_gid,0,0
mre_top,ing5_valid,0,0
mre_top,ing6_beat,0,0
mre_top,ing6_gid,0,0
mre_top,ing6_valid,0,0
mre_top,ing7_beat,19,84
mre_top,ing7_gid,0,4
mre_top,ing7_valid,0,1
mre_top,paddr,0,16
mre_top,pclk,0,0
mre_top,penable,0,0
mre_top,presetn,0,0
mre_top,psel,0,0
mre_top,pwdata,0,8
mre_top,pwrite,0,0
mre_top,rst_n,0,0
mre_top,scan_en,1,0
mre_top,scan_in,0,0
mre_top,test_mode,0,0
mre_top,uc_hold,9,0
mre_top,from slice: arb_credit,2,0
mre_top,from slice: arb_req,5,0
mre_top,from slice: csr_rdata,0,0
mre_top,from slice: egr_beat,0,0
mre_top,from slice: egr_valid,0,0
mre_top,from slice: ing_credit,0,0
mre_top,from slice: scan_out,0,0
mre_top,from slice: xbi_beat,473,0
mre_top,to slice: arb_gnt,0,0
mre_top,to slice: clk,0,0
mre_top,to slice: csr_addr,0,0
mre_top,to slice: csr_sel,0,0
mre_top,to slice: csr_valid,0,0
mre_top,to slice: csr_wdata,0,0
mre_top,to slice: csr_write,0,0
mre_top,to slice: egr_credit,0,0
mre_top,to slice: ing_beat,0,0
mre_top,to slice: ing_gid,0,0
mre_top,to slice: ing_valid,0,0
mre_top,to slice: rst_n,0,0
mre_top,to slice: scan_en,0,0
mre_top,to slice: scan_in,0,0
mre_top,to slice: slot_start,0,0
mre_top,to slice: xbo_beat,0,0
mre_top,to slice: xbo_valid,0,0
mre_top,rest,22,0
