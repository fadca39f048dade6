package l2dl_config;

  localparam int AES_ENGINES = 2;
  localparam int QUIET_CYCLES = 32;

endpackage
