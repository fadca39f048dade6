package l2dl_config;

  localparam int AES_ENGINES = 1;

endpackage
