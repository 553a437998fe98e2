package topaz_pkg;

  // processing elements per tile
  localparam int N_PE = 2;

  // samples and window
  localparam int SAMPLE_BITS = 12;
  localparam int WINDOW_ROWS = 5;
  localparam int WINDOW_COLS = N_PE + 4;
  localparam int WINDOW_BITS = WINDOW_ROWS * WINDOW_COLS * SAMPLE_BITS;

  // frame geometry
  localparam int WIDTH_BITS = 12;
  localparam int HEIGHT_BITS = 16;
  localparam int MAX_WIDTH = 2560;

  // results of one element: OUT0 to OUT2
  localparam int RESULT_BITS = 3 * SAMPLE_BITS;

endpackage
