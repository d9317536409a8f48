package slice_stub_pkg;

  // lag power returned by the slice stand-in, shared with the testbench
  function automatic logic [43:0] stub_power(int slice, int job, int pass, int lag);
    return 44'(((job * 37 + pass * 11 + lag * 23 + slice * 5) % 13) * 4096 + slice * 3);
  endfunction

  // cycles from PASS2 to the first lag beat of the stand-in
  function automatic int stub_pass_cycles(int job, int pass);
    return 12 + (job * 5 + pass * 3) % 9;
  endfunction

endpackage
