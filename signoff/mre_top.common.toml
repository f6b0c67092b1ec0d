# Ashford-MRE top level, shared by the base and the ECO

[vars]
slice_lef = "build/mre_slice/views/mre_slice.lef"
slice_gds = "build/mre_slice/final/mre_slice.gds"
slice_lib_slow = "build/mre_slice/views/mre_slice_SS.lib"
slice_lib_typical = "build/mre_slice/views/mre_slice_TT.lib"
slice_lib_fast = "build/mre_slice/views/mre_slice_FF.lib"
slice_report = "build/mre_slice/signoff*/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

# Power from the workload run. Each rail is fed only at its bumps, 50 um
# apart on its M9 straps, at five points along the strap under each 16 um
# pad. The list is written by flow/mre_top/bump_sites.py from the routed
# DEF, and make bumps-top checks it against the layout.
[power]
mode = "func"
sources.VDD = [
  ["M9", 35.4, 17], ["M9", 35.4, 21], ["M9", 35.4, 25], ["M9", 35.4, 29], ["M9", 35.4, 33],
  ["M9", 35.4, 67], ["M9", 35.4, 71], ["M9", 35.4, 75], ["M9", 35.4, 79], ["M9", 35.4, 83],
  ["M9", 35.4, 117], ["M9", 35.4, 121], ["M9", 35.4, 125], ["M9", 35.4, 129], ["M9", 35.4, 133],
  ["M9", 35.4, 167], ["M9", 35.4, 171], ["M9", 35.4, 175], ["M9", 35.4, 179], ["M9", 35.4, 183],
  ["M9", 35.4, 217], ["M9", 35.4, 221], ["M9", 35.4, 225], ["M9", 35.4, 229], ["M9", 35.4, 233],
  ["M9", 35.4, 267], ["M9", 35.4, 271], ["M9", 35.4, 275], ["M9", 35.4, 279], ["M9", 35.4, 283],
  ["M9", 35.4, 317], ["M9", 35.4, 321], ["M9", 35.4, 325], ["M9", 35.4, 329], ["M9", 35.4, 333],
  ["M9", 35.4, 367], ["M9", 35.4, 371], ["M9", 35.4, 375], ["M9", 35.4, 379], ["M9", 35.4, 383],
  ["M9", 35.4, 417], ["M9", 35.4, 421], ["M9", 35.4, 425], ["M9", 35.4, 429], ["M9", 35.4, 433],
  ["M9", 35.4, 467], ["M9", 35.4, 471], ["M9", 35.4, 475], ["M9", 35.4, 479], ["M9", 35.4, 483],
  ["M9", 35.4, 517], ["M9", 35.4, 521], ["M9", 35.4, 525], ["M9", 35.4, 529], ["M9", 35.4, 533],
  ["M9", 85.4, 17], ["M9", 85.4, 21], ["M9", 85.4, 25], ["M9", 85.4, 29], ["M9", 85.4, 33],
  ["M9", 85.4, 67], ["M9", 85.4, 71], ["M9", 85.4, 75], ["M9", 85.4, 79], ["M9", 85.4, 83],
  ["M9", 85.4, 117], ["M9", 85.4, 121], ["M9", 85.4, 125], ["M9", 85.4, 129], ["M9", 85.4, 133],
  ["M9", 85.4, 167], ["M9", 85.4, 171], ["M9", 85.4, 175], ["M9", 85.4, 179], ["M9", 85.4, 183],
  ["M9", 85.4, 217], ["M9", 85.4, 221], ["M9", 85.4, 225], ["M9", 85.4, 229], ["M9", 85.4, 233],
  ["M9", 85.4, 267], ["M9", 85.4, 271], ["M9", 85.4, 275], ["M9", 85.4, 279], ["M9", 85.4, 283],
  ["M9", 85.4, 317], ["M9", 85.4, 321], ["M9", 85.4, 325], ["M9", 85.4, 329], ["M9", 85.4, 333],
  ["M9", 85.4, 367], ["M9", 85.4, 371], ["M9", 85.4, 375], ["M9", 85.4, 379], ["M9", 85.4, 383],
  ["M9", 85.4, 417], ["M9", 85.4, 421], ["M9", 85.4, 425], ["M9", 85.4, 429], ["M9", 85.4, 433],
  ["M9", 85.4, 467], ["M9", 85.4, 471], ["M9", 85.4, 475], ["M9", 85.4, 479], ["M9", 85.4, 483],
  ["M9", 85.4, 517], ["M9", 85.4, 521], ["M9", 85.4, 525], ["M9", 85.4, 529], ["M9", 85.4, 533],
  ["M9", 135.4, 17], ["M9", 135.4, 21], ["M9", 135.4, 25], ["M9", 135.4, 29], ["M9", 135.4, 33],
  ["M9", 135.4, 67], ["M9", 135.4, 71], ["M9", 135.4, 75], ["M9", 135.4, 79], ["M9", 135.4, 83],
  ["M9", 135.4, 117], ["M9", 135.4, 121], ["M9", 135.4, 125], ["M9", 135.4, 129], ["M9", 135.4, 133],
  ["M9", 135.4, 167], ["M9", 135.4, 171], ["M9", 135.4, 175], ["M9", 135.4, 179], ["M9", 135.4, 183],
  ["M9", 135.4, 217], ["M9", 135.4, 221], ["M9", 135.4, 225], ["M9", 135.4, 229], ["M9", 135.4, 233],
  ["M9", 135.4, 267], ["M9", 135.4, 271], ["M9", 135.4, 275], ["M9", 135.4, 279], ["M9", 135.4, 283],
  ["M9", 135.4, 317], ["M9", 135.4, 321], ["M9", 135.4, 325], ["M9", 135.4, 329], ["M9", 135.4, 333],
  ["M9", 135.4, 367], ["M9", 135.4, 371], ["M9", 135.4, 375], ["M9", 135.4, 379], ["M9", 135.4, 383],
  ["M9", 135.4, 417], ["M9", 135.4, 421], ["M9", 135.4, 425], ["M9", 135.4, 429], ["M9", 135.4, 433],
  ["M9", 135.4, 467], ["M9", 135.4, 471], ["M9", 135.4, 475], ["M9", 135.4, 479], ["M9", 135.4, 483],
  ["M9", 135.4, 517], ["M9", 135.4, 521], ["M9", 135.4, 525], ["M9", 135.4, 529], ["M9", 135.4, 533],
  ["M9", 185.4, 17], ["M9", 185.4, 21], ["M9", 185.4, 25], ["M9", 185.4, 29], ["M9", 185.4, 33],
  ["M9", 185.4, 67], ["M9", 185.4, 71], ["M9", 185.4, 75], ["M9", 185.4, 79], ["M9", 185.4, 83],
  ["M9", 185.4, 117], ["M9", 185.4, 121], ["M9", 185.4, 125], ["M9", 185.4, 129], ["M9", 185.4, 133],
  ["M9", 185.4, 167], ["M9", 185.4, 171], ["M9", 185.4, 175], ["M9", 185.4, 179], ["M9", 185.4, 183],
  ["M9", 185.4, 217], ["M9", 185.4, 221], ["M9", 185.4, 225], ["M9", 185.4, 229], ["M9", 185.4, 233],
  ["M9", 185.4, 267], ["M9", 185.4, 271], ["M9", 185.4, 275], ["M9", 185.4, 279], ["M9", 185.4, 283],
  ["M9", 185.4, 317], ["M9", 185.4, 321], ["M9", 185.4, 325], ["M9", 185.4, 329], ["M9", 185.4, 333],
  ["M9", 185.4, 367], ["M9", 185.4, 371], ["M9", 185.4, 375], ["M9", 185.4, 379], ["M9", 185.4, 383],
  ["M9", 185.4, 417], ["M9", 185.4, 421], ["M9", 185.4, 425], ["M9", 185.4, 429], ["M9", 185.4, 433],
  ["M9", 185.4, 467], ["M9", 185.4, 471], ["M9", 185.4, 475], ["M9", 185.4, 479], ["M9", 185.4, 483],
  ["M9", 185.4, 517], ["M9", 185.4, 521], ["M9", 185.4, 525], ["M9", 185.4, 529], ["M9", 185.4, 533],
  ["M9", 235.4, 17], ["M9", 235.4, 21], ["M9", 235.4, 25], ["M9", 235.4, 29], ["M9", 235.4, 33],
  ["M9", 235.4, 67], ["M9", 235.4, 71], ["M9", 235.4, 75], ["M9", 235.4, 79], ["M9", 235.4, 83],
  ["M9", 235.4, 117], ["M9", 235.4, 121], ["M9", 235.4, 125], ["M9", 235.4, 129], ["M9", 235.4, 133],
  ["M9", 235.4, 167], ["M9", 235.4, 171], ["M9", 235.4, 175], ["M9", 235.4, 179], ["M9", 235.4, 183],
  ["M9", 235.4, 217], ["M9", 235.4, 221], ["M9", 235.4, 225], ["M9", 235.4, 229], ["M9", 235.4, 233],
  ["M9", 235.4, 267], ["M9", 235.4, 271], ["M9", 235.4, 275], ["M9", 235.4, 279], ["M9", 235.4, 283],
  ["M9", 235.4, 317], ["M9", 235.4, 321], ["M9", 235.4, 325], ["M9", 235.4, 329], ["M9", 235.4, 333],
  ["M9", 235.4, 367], ["M9", 235.4, 371], ["M9", 235.4, 375], ["M9", 235.4, 379], ["M9", 235.4, 383],
  ["M9", 235.4, 417], ["M9", 235.4, 421], ["M9", 235.4, 425], ["M9", 235.4, 429], ["M9", 235.4, 433],
  ["M9", 235.4, 467], ["M9", 235.4, 471], ["M9", 235.4, 475], ["M9", 235.4, 479], ["M9", 235.4, 483],
  ["M9", 235.4, 517], ["M9", 235.4, 521], ["M9", 235.4, 525], ["M9", 235.4, 529], ["M9", 235.4, 533],
  ["M9", 285.4, 17], ["M9", 285.4, 21], ["M9", 285.4, 25], ["M9", 285.4, 29], ["M9", 285.4, 33],
  ["M9", 285.4, 67], ["M9", 285.4, 71], ["M9", 285.4, 75], ["M9", 285.4, 79], ["M9", 285.4, 83],
  ["M9", 285.4, 117], ["M9", 285.4, 121], ["M9", 285.4, 125], ["M9", 285.4, 129], ["M9", 285.4, 133],
  ["M9", 285.4, 167], ["M9", 285.4, 171], ["M9", 285.4, 175], ["M9", 285.4, 179], ["M9", 285.4, 183],
  ["M9", 285.4, 217], ["M9", 285.4, 221], ["M9", 285.4, 225], ["M9", 285.4, 229], ["M9", 285.4, 233],
  ["M9", 285.4, 267], ["M9", 285.4, 271], ["M9", 285.4, 275], ["M9", 285.4, 279], ["M9", 285.4, 283],
  ["M9", 285.4, 317], ["M9", 285.4, 321], ["M9", 285.4, 325], ["M9", 285.4, 329], ["M9", 285.4, 333],
  ["M9", 285.4, 367], ["M9", 285.4, 371], ["M9", 285.4, 375], ["M9", 285.4, 379], ["M9", 285.4, 383],
  ["M9", 285.4, 417], ["M9", 285.4, 421], ["M9", 285.4, 425], ["M9", 285.4, 429], ["M9", 285.4, 433],
  ["M9", 285.4, 467], ["M9", 285.4, 471], ["M9", 285.4, 475], ["M9", 285.4, 479], ["M9", 285.4, 483],
  ["M9", 285.4, 517], ["M9", 285.4, 521], ["M9", 285.4, 525], ["M9", 285.4, 529], ["M9", 285.4, 533],
]
sources.VSS = [
  ["M9", 10.4, 42], ["M9", 10.4, 46], ["M9", 10.4, 50], ["M9", 10.4, 54], ["M9", 10.4, 58],
  ["M9", 10.4, 92], ["M9", 10.4, 96], ["M9", 10.4, 100], ["M9", 10.4, 104], ["M9", 10.4, 108],
  ["M9", 10.4, 142], ["M9", 10.4, 146], ["M9", 10.4, 150], ["M9", 10.4, 154], ["M9", 10.4, 158],
  ["M9", 10.4, 192], ["M9", 10.4, 196], ["M9", 10.4, 200], ["M9", 10.4, 204], ["M9", 10.4, 208],
  ["M9", 10.4, 242], ["M9", 10.4, 246], ["M9", 10.4, 250], ["M9", 10.4, 254], ["M9", 10.4, 258],
  ["M9", 10.4, 292], ["M9", 10.4, 296], ["M9", 10.4, 300], ["M9", 10.4, 304], ["M9", 10.4, 308],
  ["M9", 10.4, 342], ["M9", 10.4, 346], ["M9", 10.4, 350], ["M9", 10.4, 354], ["M9", 10.4, 358],
  ["M9", 10.4, 392], ["M9", 10.4, 396], ["M9", 10.4, 400], ["M9", 10.4, 404], ["M9", 10.4, 408],
  ["M9", 10.4, 442], ["M9", 10.4, 446], ["M9", 10.4, 450], ["M9", 10.4, 454], ["M9", 10.4, 458],
  ["M9", 10.4, 492], ["M9", 10.4, 496], ["M9", 10.4, 500], ["M9", 10.4, 504], ["M9", 10.4, 508],
  ["M9", 10.4, 542], ["M9", 10.4, 546], ["M9", 10.4, 550], ["M9", 10.4, 554], ["M9", 10.4, 558],
  ["M9", 60.4, 42], ["M9", 60.4, 46], ["M9", 60.4, 50], ["M9", 60.4, 54], ["M9", 60.4, 58],
  ["M9", 60.4, 92], ["M9", 60.4, 96], ["M9", 60.4, 100], ["M9", 60.4, 104], ["M9", 60.4, 108],
  ["M9", 60.4, 142], ["M9", 60.4, 146], ["M9", 60.4, 150], ["M9", 60.4, 154], ["M9", 60.4, 158],
  ["M9", 60.4, 192], ["M9", 60.4, 196], ["M9", 60.4, 200], ["M9", 60.4, 204], ["M9", 60.4, 208],
  ["M9", 60.4, 242], ["M9", 60.4, 246], ["M9", 60.4, 250], ["M9", 60.4, 254], ["M9", 60.4, 258],
  ["M9", 60.4, 292], ["M9", 60.4, 296], ["M9", 60.4, 300], ["M9", 60.4, 304], ["M9", 60.4, 308],
  ["M9", 60.4, 342], ["M9", 60.4, 346], ["M9", 60.4, 350], ["M9", 60.4, 354], ["M9", 60.4, 358],
  ["M9", 60.4, 392], ["M9", 60.4, 396], ["M9", 60.4, 400], ["M9", 60.4, 404], ["M9", 60.4, 408],
  ["M9", 60.4, 442], ["M9", 60.4, 446], ["M9", 60.4, 450], ["M9", 60.4, 454], ["M9", 60.4, 458],
  ["M9", 60.4, 492], ["M9", 60.4, 496], ["M9", 60.4, 500], ["M9", 60.4, 504], ["M9", 60.4, 508],
  ["M9", 60.4, 542], ["M9", 60.4, 546], ["M9", 60.4, 550], ["M9", 60.4, 554], ["M9", 60.4, 558],
  ["M9", 110.4, 42], ["M9", 110.4, 46], ["M9", 110.4, 50], ["M9", 110.4, 54], ["M9", 110.4, 58],
  ["M9", 110.4, 92], ["M9", 110.4, 96], ["M9", 110.4, 100], ["M9", 110.4, 104], ["M9", 110.4, 108],
  ["M9", 110.4, 142], ["M9", 110.4, 146], ["M9", 110.4, 150], ["M9", 110.4, 154], ["M9", 110.4, 158],
  ["M9", 110.4, 192], ["M9", 110.4, 196], ["M9", 110.4, 200], ["M9", 110.4, 204], ["M9", 110.4, 208],
  ["M9", 110.4, 242], ["M9", 110.4, 246], ["M9", 110.4, 250], ["M9", 110.4, 254], ["M9", 110.4, 258],
  ["M9", 110.4, 292], ["M9", 110.4, 296], ["M9", 110.4, 300], ["M9", 110.4, 304], ["M9", 110.4, 308],
  ["M9", 110.4, 342], ["M9", 110.4, 346], ["M9", 110.4, 350], ["M9", 110.4, 354], ["M9", 110.4, 358],
  ["M9", 110.4, 392], ["M9", 110.4, 396], ["M9", 110.4, 400], ["M9", 110.4, 404], ["M9", 110.4, 408],
  ["M9", 110.4, 442], ["M9", 110.4, 446], ["M9", 110.4, 450], ["M9", 110.4, 454], ["M9", 110.4, 458],
  ["M9", 110.4, 492], ["M9", 110.4, 496], ["M9", 110.4, 500], ["M9", 110.4, 504], ["M9", 110.4, 508],
  ["M9", 110.4, 542], ["M9", 110.4, 546], ["M9", 110.4, 550], ["M9", 110.4, 554], ["M9", 110.4, 558],
  ["M9", 160.4, 42], ["M9", 160.4, 46], ["M9", 160.4, 50], ["M9", 160.4, 54], ["M9", 160.4, 58],
  ["M9", 160.4, 92], ["M9", 160.4, 96], ["M9", 160.4, 100], ["M9", 160.4, 104], ["M9", 160.4, 108],
  ["M9", 160.4, 142], ["M9", 160.4, 146], ["M9", 160.4, 150], ["M9", 160.4, 154], ["M9", 160.4, 158],
  ["M9", 160.4, 192], ["M9", 160.4, 196], ["M9", 160.4, 200], ["M9", 160.4, 204], ["M9", 160.4, 208],
  ["M9", 160.4, 242], ["M9", 160.4, 246], ["M9", 160.4, 250], ["M9", 160.4, 254], ["M9", 160.4, 258],
  ["M9", 160.4, 292], ["M9", 160.4, 296], ["M9", 160.4, 300], ["M9", 160.4, 304], ["M9", 160.4, 308],
  ["M9", 160.4, 342], ["M9", 160.4, 346], ["M9", 160.4, 350], ["M9", 160.4, 354], ["M9", 160.4, 358],
  ["M9", 160.4, 392], ["M9", 160.4, 396], ["M9", 160.4, 400], ["M9", 160.4, 404], ["M9", 160.4, 408],
  ["M9", 160.4, 442], ["M9", 160.4, 446], ["M9", 160.4, 450], ["M9", 160.4, 454], ["M9", 160.4, 458],
  ["M9", 160.4, 492], ["M9", 160.4, 496], ["M9", 160.4, 500], ["M9", 160.4, 504], ["M9", 160.4, 508],
  ["M9", 160.4, 542], ["M9", 160.4, 546], ["M9", 160.4, 550], ["M9", 160.4, 554], ["M9", 160.4, 558],
  ["M9", 210.4, 42], ["M9", 210.4, 46], ["M9", 210.4, 50], ["M9", 210.4, 54], ["M9", 210.4, 58],
  ["M9", 210.4, 92], ["M9", 210.4, 96], ["M9", 210.4, 100], ["M9", 210.4, 104], ["M9", 210.4, 108],
  ["M9", 210.4, 142], ["M9", 210.4, 146], ["M9", 210.4, 150], ["M9", 210.4, 154], ["M9", 210.4, 158],
  ["M9", 210.4, 192], ["M9", 210.4, 196], ["M9", 210.4, 200], ["M9", 210.4, 204], ["M9", 210.4, 208],
  ["M9", 210.4, 242], ["M9", 210.4, 246], ["M9", 210.4, 250], ["M9", 210.4, 254], ["M9", 210.4, 258],
  ["M9", 210.4, 292], ["M9", 210.4, 296], ["M9", 210.4, 300], ["M9", 210.4, 304], ["M9", 210.4, 308],
  ["M9", 210.4, 342], ["M9", 210.4, 346], ["M9", 210.4, 350], ["M9", 210.4, 354], ["M9", 210.4, 358],
  ["M9", 210.4, 392], ["M9", 210.4, 396], ["M9", 210.4, 400], ["M9", 210.4, 404], ["M9", 210.4, 408],
  ["M9", 210.4, 442], ["M9", 210.4, 446], ["M9", 210.4, 450], ["M9", 210.4, 454], ["M9", 210.4, 458],
  ["M9", 210.4, 492], ["M9", 210.4, 496], ["M9", 210.4, 500], ["M9", 210.4, 504], ["M9", 210.4, 508],
  ["M9", 210.4, 542], ["M9", 210.4, 546], ["M9", 210.4, 550], ["M9", 210.4, 554], ["M9", 210.4, 558],
  ["M9", 260.4, 42], ["M9", 260.4, 46], ["M9", 260.4, 50], ["M9", 260.4, 54], ["M9", 260.4, 58],
  ["M9", 260.4, 92], ["M9", 260.4, 96], ["M9", 260.4, 100], ["M9", 260.4, 104], ["M9", 260.4, 108],
  ["M9", 260.4, 142], ["M9", 260.4, 146], ["M9", 260.4, 150], ["M9", 260.4, 154], ["M9", 260.4, 158],
  ["M9", 260.4, 192], ["M9", 260.4, 196], ["M9", 260.4, 200], ["M9", 260.4, 204], ["M9", 260.4, 208],
  ["M9", 260.4, 242], ["M9", 260.4, 246], ["M9", 260.4, 250], ["M9", 260.4, 254], ["M9", 260.4, 258],
  ["M9", 260.4, 292], ["M9", 260.4, 296], ["M9", 260.4, 300], ["M9", 260.4, 304], ["M9", 260.4, 308],
  ["M9", 260.4, 342], ["M9", 260.4, 346], ["M9", 260.4, 350], ["M9", 260.4, 354], ["M9", 260.4, 358],
  ["M9", 260.4, 392], ["M9", 260.4, 396], ["M9", 260.4, 400], ["M9", 260.4, 404], ["M9", 260.4, 408],
  ["M9", 260.4, 442], ["M9", 260.4, 446], ["M9", 260.4, 450], ["M9", 260.4, 454], ["M9", 260.4, 458],
  ["M9", 260.4, 492], ["M9", 260.4, 496], ["M9", 260.4, 500], ["M9", 260.4, 504], ["M9", 260.4, 508],
  ["M9", 260.4, 542], ["M9", 260.4, 546], ["M9", 260.4, 550], ["M9", 260.4, 554], ["M9", 260.4, 558],
]




# Macros and their models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The hardened port slice, with its own whole runs on the same GDS
[[macro]]
name = "mre_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_lib_slow", typical = "$slice_lib_typical", fast = "$slice_lib_fast" }
report = "$slice_report"

# Crossings between the core and APB domains, and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1_q"]
modes = ["func"]
reason = "the core reset enters a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.distribution_q"]
modes = ["func"]
reason = "test-mode bypass of the core reset synchronizer; test_mode is 0 in functional operation, so only the synchronizer takes rst_n"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1_q"]
modes = ["func"]
reason = "the APB reset enters a two-stage synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the resets reach the registers' synchronous reset logic straight from their ports, which the tester holds steady around each shift edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_apb.request_q", "u_csr_core.acknowledge_q", "u_csr_core.busy_q", "u_reset.distribution_q"]
reason = "handshake levels (request, acknowledge, busy) and the core's running level, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr_apb.command_addr_q", "u_csr_apb.command_wdata_q", "u_csr_apb.command_write_q"]
reason = "the APB command is held while the request is raised and is taken on clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data_q", "u_csr_core.error_q"]
reason = "the result changes only while the acknowledge is low, the acknowledge stays raised until the request drops, through a core reset too, and pclk takes the result once it sees the synchronized acknowledge"

# APB write data beyond the 8-bit bitmap
[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "table writes carry one 8-bit bitmap, so only pwdata[7:0] is read, as the interface specification states"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
