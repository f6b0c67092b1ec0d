level,class,hold_buffers,delay_cells
mre_slice,SI hops,122,0
mre_slice,arb_gnt,0,0
mre_slice,clk,0,0
mre_slice,csr_addr,38,0
mre_slice,csr_sel,6,0
mre_slice,csr_valid,0,0
mre_slice,csr_wdata,28,0
mre_slice,csr_write,3,0
mre_slice,egr_credit,0,0
mre_slice,ing_beat,446,0
mre_slice,ing_gid,44,0
mre_slice,ing_valid,2,0
mre_slice,rst_n,2,0
mre_slice,scan_en,12,0
mre_slice,scan_in,0,0
mre_slice,slot_start,0,0
mre_slice,xbo_beat,352,0
mre_slice,xbo_valid,0,0
mre_slice,rest,751,0
mre_top,SI hops,20,2
mre_top,clk,0,0
mre_top,egr0_credit,0,0
mre_top,egr1_credit,0,0
mre_top,egr2_credit,0,0
mre_top,egr3_credit,0,0
mre_top,egr4_credit,0,0
mre_top,egr5_credit,0,0
mre_top,egr6_credit,0,0
mre_top,egr7_credit,0,0
mre_top,ing0_beat,106,27
mre_top,ing0_gid,2,5
mre_top,ing0_valid,1,0
mre_top,ing1_beat,101,25
mre_top,ing1_gid,1,6
mre_top,ing1_valid,0,1
mre_top,ing2_beat,108,23
mre_top,ing2_gid,2,5
mre_top,ing2_valid,0,1
mre_top,ing3_beat,80,42
mre_top,ing3_gid,1,3
mre_top,ing3_valid,0,1
mre_top,ing4_beat,103,28
mre_top,ing4_gid,2,5
mre_top,ing4_valid,1,0
mre_top,ing5_beat,119,21
mre_top,ing5_gid,2,5
mre_top,ing5_valid,1,0
mre_top,ing6_beat,120,21
mre_top,ing6_gid,2,5
mre_top,ing6_valid,1,0
mre_top,ing7_beat,82,39
mre_top,ing7_gid,1,3
mre_top,ing7_valid,0,1
mre_top,paddr,0,0
mre_top,pclk,0,0
mre_top,penable,0,0
mre_top,presetn,0,0
mre_top,psel,0,0
mre_top,pwdata,0,0
mre_top,pwrite,0,0
mre_top,rst_n,0,0
mre_top,scan_en,16,0
mre_top,scan_in,0,0
mre_top,test_mode,0,0
mre_top,uc_hold,4,0
mre_top,from slice: arb_credit,0,0
mre_top,from slice: arb_req,0,0
mre_top,from slice: csr_rdata,0,0
mre_top,from slice: egr_beat,0,0
mre_top,from slice: egr_valid,0,0
mre_top,from slice: ing_credit,0,0
mre_top,from slice: scan_out,0,0
mre_top,from slice: xbi_beat,27,0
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
mre_top,rest,60,0
