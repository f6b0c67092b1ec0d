library (mre_slice_SS) {
  time_unit : "1ps" ;
  capacitive_load_unit (1,fF) ;
  cell ("mre_slice") {
    pin ("clk") {
      direction : input ;
      capacitance : 0.9 ;
    }
    pin ("rst_n") {
      direction : input ;
      capacitance : 0.6 ;
    }
    pin ("scan_en") {
      direction : input ;
      capacitance : 0.6 ;
    }
    pin ("csr_valid") {
      direction : input ;
      capacitance : 0.6 ;
    }
    pin ("csr_rdata") {
      direction : output ;
    }
  }
}
