module topaz_pe_lsu
  import topaz_pkg::*;
#(
  parameter int ELEMENT = 0
) (
  input  logic [1:0]             load,
  input  logic [1:0]             store,
  input  logic [1:0][1:0]        size,
  input  logic [1:0][10:0]       base,
  input  logic [1:0][10:0]       offset,
  input  logic                   scratch_busy,
  input  logic                   window5,
  input  logic                   frame,
  input  logic [WIDTH_BITS-1:0]  group_x,
  input  logic [HEIGHT_BITS-1:0] group_y,
  input  logic [WIDTH_BITS-1:0]  width,
  input  logic [HEIGHT_BITS-1:0] height,
  output logic [1:0]             load_done,
  output logic [1:0]             from_scratch,
  output logic [1:0]             from_window,
  output logic [1:0][4:0]        window_index,
  output logic [1:0][15:0]       pixel_value,
  output logic [1:0][1:0]        byte_offset,
  output logic [1:0][2:0]        result_write,
  output logic                   scratch_enable,
  output logic                   scratch_write,
  output logic                   scratch_merge,
  output logic [7:0]             scratch_address,
  output logic                   error_slot1,
  output logic                   error_busy,
  output logic                   error_access
);

  localparam logic [1:0] SIZE_HALF = 2'd1;
  localparam logic [1:0] SIZE_WORD = 2'd2;

  // window words with |dx| = 2 or |dy| = 2, bit 5 (dy + 2) + dx + 2
  localparam logic [31:0] OUTER_RING = 32'b0000000_11111_10001_10001_10001_11111;

  // pixel registers
  logic [15:0] pixel_x;
  logic [15:0] pixel_y;

  assign pixel_x = frame ? 16'd0 : 16'(group_x) + 16'(ELEMENT);
  assign pixel_y = frame ? height : group_y;

  logic [1:0][10:0] address;
  logic [1:0]       scratch_region;
  logic [1:0]       window_region;
  logic [1:0]       pixel_region;
  logic [1:0]       result_region;
  logic [1:0]       aligned;
  logic [1:0]       slot1_conflict;
  logic [1:0]       busy_conflict;
  logic [1:0]       bad;
  logic [1:0]       done;
  logic [1:0]       window_zero;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign address[slot] = base[slot] + offset[slot];

    // address map, bits 31:11 ignored
    assign scratch_region[slot] = !address[slot][10];
    assign window_region[slot] = address[slot][10:7] == 4'b1000 && address[slot][6:2] < 5'd25;
    assign pixel_region[slot] = address[slot][10:5] == 6'b100100 && address[slot][4:2] < 3'd5;
    assign result_region[slot] = address[slot][10:4] == 7'b1001100 && address[slot][3:2] != 2'b11;

    always_comb begin
      case (size[slot])
        SIZE_WORD:
          aligned[slot] = address[slot][1:0] == 2'b00;
        SIZE_HALF:
          aligned[slot] = !address[slot][0];
        default:
          aligned[slot] = 1'b1;
      endcase
    end

    // access checks
    if (slot == 0) begin : g_slot0
      assign slot1_conflict[slot] = 1'b0;
      assign busy_conflict[slot] = scratch_region[slot] && scratch_busy;
    end else begin : g_slot1
      assign slot1_conflict[slot] = scratch_region[slot];
      assign busy_conflict[slot] = 1'b0;
    end

    always_comb begin
      bad[slot] = !aligned[slot];
      if (load[slot] && !(scratch_region[slot] || window_region[slot] || pixel_region[slot])) begin
        bad[slot] = 1'b1;
      end
      if (store[slot] && !(scratch_region[slot] || (result_region[slot] && size[slot] == SIZE_WORD))) begin
        bad[slot] = 1'b1;
      end
    end

    assign done[slot] = (load[slot] || store[slot]) && !bad[slot] && !slot1_conflict[slot] && !busy_conflict[slot];

    // load sources
    assign window_zero[slot] = frame || (!window5 && OUTER_RING[address[slot][6:2]]);
    assign load_done[slot] = load[slot] && done[slot];
    assign from_scratch[slot] = load_done[slot] && scratch_region[slot];
    assign from_window[slot] = load_done[slot] && window_region[slot] && !window_zero[slot];
    assign window_index[slot] = address[slot][6:2];
    assign byte_offset[slot] = address[slot][1:0];

    always_comb begin
      pixel_value[slot] = 16'd0;
      if (pixel_region[slot]) begin
        case (address[slot][4:2])
          3'd0:
            pixel_value[slot] = pixel_x;
          3'd1:
            pixel_value[slot] = pixel_y;
          3'd2:
            pixel_value[slot] = 16'(ELEMENT);
          3'd3:
            pixel_value[slot] = 16'(width);
          default:
            pixel_value[slot] = height;
        endcase
      end
    end

    // result registers
    for (genvar index = 0; index < 3; index++) begin : g_result
      assign result_write[slot][index] = store[slot] && done[slot] && result_region[slot] && address[slot][3:2] == 2'(index);
    end
  end

  // scratchpad, slot 0 only
  // SB and SH read here and write the merged word in the next cycle
  assign scratch_enable = done[0] && scratch_region[0];
  assign scratch_write = scratch_enable && store[0] && size[0] == SIZE_WORD;
  assign scratch_merge = scratch_enable && store[0] && size[0] != SIZE_WORD;
  assign scratch_address = address[0][9:2];

  // error flags
  assign error_slot1 = (load[1] || store[1]) && slot1_conflict[1];
  assign error_busy = (load[0] || store[0]) && busy_conflict[0];
  assign error_access = ((load[0] || store[0]) && bad[0]) || ((load[1] || store[1]) && bad[1]);

endmodule
