package pme_pkg;

  // correlator lags per slice, set from the first synthesis
  localparam int LAGS = 4;

  localparam int RING_WORDS = 1024;
  localparam int RING_RES = 8192;
  localparam int WINDOWS = 4;
  localparam int JOBS = 16;

  // job-channel beat types
  localparam logic [3:0] BEAT_OPEN = 4'h1;
  localparam logic [3:0] BEAT_CLOSE = 4'h2;
  localparam logic [3:0] BEAT_RELEASE = 4'h3;
  localparam logic [3:0] BEAT_PASS0 = 4'h8;
  localparam logic [3:0] BEAT_PASS1 = 4'h9;
  localparam logic [3:0] BEAT_PASS2 = 4'hA;

  // report beat kinds
  localparam logic [1:0] REPORT_LEAD = 2'b00;
  localparam logic [1:0] REPORT_STAMP = 2'b01;
  localparam logic [1:0] REPORT_PEAK = 2'b10;

endpackage
