package l2dl_config;

  localparam int AES_ENGINES = 1;
  localparam int QUIET_CYCLES = 40;

endpackage
