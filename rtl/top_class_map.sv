// Active and shadow class maps with the owner of every PC
module top_class_map
  import hbmc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic                                          map_write,
  input  logic [1:0]                                    map_write_class,
  input  logic [2:0]                                    map_write_k,
  input  logic [NUM_PC_IDS-1:0][3:0]                    map_write_list,

  input  logic                                          map_copy,
  input  logic [NUM_PC_IDS-1:0]                         new_owner_valid,
  input  logic [NUM_PC_IDS-1:0][1:0]                    new_owner_class,

  output logic [NUM_CLASSES-1:0][2:0]                   shadow_k,
  output logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0][3:0]   shadow_list,
  output logic [NUM_PC_IDS-1:0]                         owner_valid,
  output logic [NUM_PC_IDS-1:0][1:0]                    owner_class,
  output logic [NUM_CLASSES-1:0]                        map_changed
);

  logic [NUM_CLASSES-1:0][2:0]                 active_k;
  logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0][3:0] active_list;

  // reset map: class c owns PCs 4c to 4c+3 (channels 2c and 2c+1)
  function automatic logic [NUM_PC_IDS-1:0][3:0] reset_list(input int class_index);
    logic [NUM_PC_IDS-1:0][3:0] list;
    list = '0;
    for (int j = 0; j < 4; j++) begin
      list[j] = 4'(4 * class_index + j);
    end
    return list;
  endfunction

  // shadow map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        shadow_k[c] <= 3'd2;
        shadow_list[c] <= reset_list(c);
      end
    end else if (map_write) begin
      shadow_k[map_write_class] <= map_write_k;
      shadow_list[map_write_class] <= map_write_list;
    end
  end

  // active map and owners, copied at a frame boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        active_k[c] <= 3'd2;
        active_list[c] <= reset_list(c);
      end
      for (int p = 0; p < NUM_PC_IDS; p++) begin
        owner_valid[p] <= 1'b1;
        owner_class[p] <= 2'(p / 4);
      end
    end else if (map_copy) begin
      active_k <= shadow_k;
      active_list <= shadow_list;
      owner_valid <= new_owner_valid;
      owner_class <= new_owner_class;
    end
  end

  // classes whose address map the shadow changes
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      map_changed[c] = shadow_k[c] != active_k[c];
      for (int j = 0; j < NUM_PC_IDS; j++) begin
        if ((j >> shadow_k[c]) == 0 && shadow_list[c][j] != active_list[c][j]) begin
          map_changed[c] = 1'b1;
        end
      end
    end
  end

endmodule
