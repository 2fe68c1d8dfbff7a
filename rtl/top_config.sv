// Configuration decoder: checks packets from class 0, writes the shadow table and map, activates.
// The CRC runs over the packet in the class 0 head register, 16 bits a cycle, while the packet
// waits there. An activation first checks the shadow map, then streams the shadow table up from
// every partition and applies the seven table rules row by row. If all pass, the PCs whose owner or
// address map changes are held until they drain, and the copy is made at the next frame boundary.
module top_config
  import hbmc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [SLOT_W-1:0]                             slot,

  input  logic                                          cfg_pending,
  input  logic [255:0]                                  cfg_packet,
  output logic                                          cfg_finish,
  output logic                                          cfg_err,
  output logic                                          cfg_activate,
  input  logic                                          cfg_take,
  output logic                                          activate_answer,
  output logic                                          activate_err,

  output logic                                          map_write,
  output logic [1:0]                                    map_write_class,
  output logic [2:0]                                    map_write_k,
  output logic [NUM_PC_IDS-1:0][3:0]                    map_write_list,
  input  logic [NUM_CLASSES-1:0][2:0]                   shadow_k,
  input  logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0][3:0]   shadow_list,
  input  logic [NUM_CLASSES-1:0]                        map_changed,
  input  logic [NUM_PC_IDS-1:0]                         owner_valid,
  input  logic [NUM_PC_IDS-1:0][1:0]                    owner_class,
  output logic [NUM_PC_IDS-1:0]                         new_owner_valid,
  output logic [NUM_PC_IDS-1:0][1:0]                    new_owner_class,
  output logic                                          map_copy,

  output logic [NUM_PC_IDS-1:0]                         hold_pcs,
  input  logic [NUM_PC_IDS-1:0]                         credit_full,
  input  logic [NUM_PC_IDS-1:0]                         pending_pcs,

  output logic                                          table_valid,
  output logic [SLOT_W-1:0]                             table_row,
  output logic [NUM_CHANNELS-1:0][2:0]                  table_entry,
  output logic                                          table_check,
  output logic                                          table_copy,
  input  logic [NUM_CHANNELS-1:0]                       stream_valid,
  input  logic [NUM_CHANNELS-1:0][1:0]                  stream_kind,
  input  logic [NUM_CHANNELS-1:0]                       stream_pc
);

  // A read issued with the last credit of a PC lands 39 cycles after its ACT, and the full count
  // shows here 4 cycles after the ACT. We wait 42 cycles of full credits to cover it with margin.
  localparam int DRAIN_CYCLES = T_RCD + RELEASE + 8;
  localparam logic [SLOT_W-1:0] COPY_SLOT = SLOT_W'(SLOTS - 3);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(SLOTS - 1);
  localparam int NO_REFRESH_ROWS = REFRESH_LOOKAHEAD;

  // A REFSB that tRRD or tFAW forbids is skipped, and with a fixed table it is skipped in every
  // frame. So the 15 rows before a refresh entry may hold at most three activations of its PC
  // (bundles or an earlier refresh, the REFSB being the fourth in tFAW), and the last three rows none.
  localparam int REFRESH_WINDOW = T_FAW - 1;
  localparam int REFRESH_QUIET = T_RRD - 1;
  localparam int REFRESH_WINDOW_ACTIVATIONS = 3;
  localparam int REFRESH_SPACING = T_RREFD - 1;

  // An owned PC needs a read and a write entry that its own refresh entries (tRREFD) and turnaround
  // gaps never block, counting round the frame. The stream starts at row 0, so an entry in the first
  // rows is judged twice: on the rows before it, and at the end on the distances from the last rows.
  localparam int LONGEST_GAP = GAP_READ_TO_WRITE > GAP_WRITE_TO_READ ? GAP_READ_TO_WRITE : GAP_WRITE_TO_READ;
  localparam int EARLY_ROWS = (LONGEST_GAP > T_RREFD ? LONGEST_GAP : T_RREFD) - 1;
  localparam int DISTANCE_W = $clog2(EARLY_ROWS + 2);
  localparam int SUM_W = DISTANCE_W + 1;
  localparam logic [DISTANCE_W-1:0] NO_ENTRY = '1;

  typedef enum logic [3:0] {
    IDLE,
    CHECKSUM,
    DECIDE,
    ROWS,
    FINISH,
    MAP_PASS,
    TABLE_CHECK,
    STREAM,
    RESULT,
    DRAIN,
    COPY
  } state_t;

  state_t                               state;
  logic [5:0]                           step;
  logic [15:0]                          crc;
  logic                                 finish_err;
  logic                                 finish_activate;

  logic [3:0]                           opcode;
  logic [SLOT_W-1:0]                    first_row;
  logic [2:0]                           last_index;
  logic                                 rows_ok;
  logic                                 map_ok;
  logic                                 activate_ok;
  logic                                 packet_ok;

  logic [NUM_PC_IDS-1:0]                claimed;
  logic [NUM_PC_IDS-1:0][1:0]           claim_class;
  logic                                 map_conflict;
  logic [1:0]                           pass_class;
  logic [3:0]                           pass_entry;
  logic [3:0]                           pass_pc;

  logic [NUM_CHANNELS-1:0]              row_valid;
  logic [NUM_CHANNELS-1:0][1:0]         row_kind;
  logic [NUM_CHANNELS-1:0]              row_pc;
  logic [SLOT_W-1:0]                    row_count;
  logic [NUM_CHANNELS-1:0][1:0]         previous_direction;
  logic [NUM_CHANNELS-1:0][1:0]         first_direction;
  logic [NUM_PC_IDS-1:0]                seen_read;
  logic [NUM_PC_IDS-1:0]                seen_write;
  logic [NUM_PC_IDS-1:0]                seen_refresh;
  logic [NUM_PC_IDS-1:0][REFRESH_WINDOW-1:0]  activation_history;
  logic [NUM_PC_IDS-1:0][REFRESH_SPACING-1:0] refresh_history;
  logic [NUM_PC_IDS-1:0][DISTANCE_W-1:0] read_distance;
  logic [NUM_PC_IDS-1:0][DISTANCE_W-1:0] write_distance;
  logic [NUM_PC_IDS-1:0][DISTANCE_W-1:0] clear_read_row;
  logic [NUM_PC_IDS-1:0][DISTANCE_W-1:0] clear_write_row;
  logic [NUM_PC_IDS-1:0]                row_read;
  logic [NUM_PC_IDS-1:0]                row_write;
  logic [NUM_PC_IDS-1:0]                row_read_clear;
  logic [NUM_PC_IDS-1:0]                row_write_clear;
  logic [DISTANCE_W-1:0]                clear_row;
  logic [NUM_PC_IDS-1:0]                row_bundle;
  logic [NUM_PC_IDS-1:0]                row_refresh;
  logic                                 refresh_fault;
  logic                                 table_fault;
  logic                                 row_fault;
  logic [NUM_CHANNELS-1:0][1:0]         direction;
  logic                                 table_legal;

  logic [NUM_PC_IDS-1:0]                affected;
  logic [NUM_PC_IDS-1:0]                busy;
  logic [5:0]                           quiet;

  function automatic logic [15:0] crc16_step(input logic [15:0] value, input logic [15:0] data);
    logic [15:0] next;
    logic        feedback;
    next = value;
    for (int i = 15; i >= 0; i--) begin
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  // rows from the last refresh entry in the history, T_RREFD when there is none
  function automatic logic [SUM_W-1:0] refresh_distance(input logic [REFRESH_SPACING-1:0] history);
    logic [SUM_W-1:0] distance;
    distance = SUM_W'(T_RREFD);
    for (int i = REFRESH_SPACING - 1; i >= 0; i--) begin
      if (history[i]) begin
        distance = SUM_W'(i + 1);
      end
    end
    return distance;
  endfunction

  function automatic logic read_clear(input logic [SUM_W-1:0] from_refresh, input logic [SUM_W-1:0] from_write);
    return from_refresh >= SUM_W'(T_RREFD) && from_write >= SUM_W'(GAP_WRITE_TO_READ);
  endfunction

  function automatic logic write_clear(input logic [SUM_W-1:0] from_refresh, input logic [SUM_W-1:0] from_read);
    return from_refresh >= SUM_W'(T_RREFD) && from_read >= SUM_W'(GAP_READ_TO_WRITE);
  endfunction

  // packet fields
  assign opcode = cfg_packet[255:252];
  assign first_row = cfg_packet[250:244];
  assign last_index = cfg_packet[242:240];

  always_comb begin
    rows_ok = !cfg_packet[251] && cfg_packet[239:208] == '0 && !cfg_packet[243]
              && ({1'b0, first_row} + {5'b0, last_index}) < (SLOT_W + 1)'(SLOTS);
    for (int i = 0; i < 8; i++) begin
      if (3'(i) > last_index && cfg_packet[16 + 24 * i +: 24] != '0) begin
        rows_ok = 1'b0;
      end
    end
    map_ok = cfg_packet[251:250] == '0 && !cfg_packet[247] && cfg_packet[246:244] <= 3'd4
             && cfg_packet[243:80] == '0;
    activate_ok = cfg_packet[251:16] == '0;
    unique case (opcode)
      CFG_WRITE_ROWS: packet_ok = rows_ok;
      CFG_WRITE_MAP: packet_ok = map_ok;
      CFG_ACTIVATE: packet_ok = activate_ok;
      default: packet_ok = 1'b0;
    endcase
    packet_ok = packet_ok && crc == CRC_RESIDUE;
  end

  assign map_write = state == DECIDE && packet_ok && opcode == CFG_WRITE_MAP;
  assign map_write_class = cfg_packet[249:248];
  assign map_write_k = cfg_packet[246:244];
  assign map_write_list = cfg_packet[79:16];

  assign cfg_finish = state == FINISH;
  assign cfg_err = finish_err;
  assign cfg_activate = finish_activate;

  // shadow map pass, one list entry a cycle
  assign pass_class = step[5:4];
  assign pass_entry = step[3:0];
  assign pass_pc = shadow_list[pass_class][pass_entry];

  assign new_owner_valid = claimed;
  assign new_owner_class = claim_class;

  // one row of the streamed shadow table
  always_comb begin
    logic [NUM_CLASSES-1:0][NUM_CHANNELS-1:0] class_entries;
    logic [3:0]                               id;
    row_fault = 1'b0;
    class_entries = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      id = 4'(NUM_PCS * n) + 4'(row_pc[n]);
      direction[n] = {row_kind[n] == KIND_WRITE, row_kind[n] == KIND_READ};
      if (row_kind[n] != KIND_IDLE && claimed[id]) begin
        class_entries[claim_class[id]][n] = 1'b1;
      end
      if ((direction[n] & previous_direction[n]) != '0) begin
        row_fault = 1'b1;
      end
      if (row_count == LAST_SLOT && direction[n] != '0) begin
        row_fault = 1'b1;
      end
      if (row_count < SLOT_W'(NO_REFRESH_ROWS) && row_kind[n] == KIND_REFRESH) begin
        row_fault = 1'b1;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if ((class_entries[c] & (class_entries[c] - 1'b1)) != '0) begin
        row_fault = 1'b1;
      end
    end
  end

  // refresh spacing, for every PC whether owned or not
  always_comb begin
    int count;
    refresh_fault = 1'b0;
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      row_bundle[p] = row_pc[p / NUM_PCS] == 1'(p % NUM_PCS)
                      && (row_kind[p / NUM_PCS] == KIND_READ || row_kind[p / NUM_PCS] == KIND_WRITE);
      row_refresh[p] = row_pc[p / NUM_PCS] == 1'(p % NUM_PCS) && row_kind[p / NUM_PCS] == KIND_REFRESH;
      count = 0;
      for (int i = 0; i < REFRESH_WINDOW; i++) begin
        count = count + int'(activation_history[p][i]);
      end
      if (row_refresh[p] && (count > REFRESH_WINDOW_ACTIVATIONS || activation_history[p][REFRESH_QUIET-1:0] != '0
                             || refresh_history[p] != '0)) begin
        refresh_fault = 1'b1;
      end
    end
  end

  // entries outside their PC's shadow
  assign clear_row = row_count < SLOT_W'(EARLY_ROWS) ? DISTANCE_W'(row_count) : DISTANCE_W'(EARLY_ROWS);

  always_comb begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      row_read[p] = row_pc[p / NUM_PCS] == 1'(p % NUM_PCS) && row_kind[p / NUM_PCS] == KIND_READ;
      row_write[p] = row_pc[p / NUM_PCS] == 1'(p % NUM_PCS) && row_kind[p / NUM_PCS] == KIND_WRITE;
      row_read_clear[p] = row_read[p] && refresh_history[p] == '0 && write_distance[p] >= DISTANCE_W'(GAP_WRITE_TO_READ);
      row_write_clear[p] = row_write[p] && refresh_history[p] == '0 && read_distance[p] >= DISTANCE_W'(GAP_READ_TO_WRITE);
    end
  end

  // At the result the distances run from the last rows to row 0 of the next frame.
  always_comb begin
    logic [SUM_W-1:0] from_refresh;
    logic [SUM_W-1:0] read_row;
    logic [SUM_W-1:0] write_row;
    table_legal = !table_fault && !map_conflict;
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      from_refresh = refresh_distance(refresh_history[p]);
      read_row = SUM_W'(clear_read_row[p]);
      write_row = SUM_W'(clear_write_row[p]);
      if (claimed[p] && !(seen_read[p] && seen_write[p] && seen_refresh[p])) begin
        table_legal = 1'b0;
      end
      if (claimed[p] && (clear_read_row[p] == NO_ENTRY
                         || !read_clear(from_refresh + read_row, SUM_W'(write_distance[p]) + read_row))) begin
        table_legal = 1'b0;
      end
      if (claimed[p] && (clear_write_row[p] == NO_ENTRY
                         || !write_clear(from_refresh + write_row, SUM_W'(read_distance[p]) + write_row))) begin
        table_legal = 1'b0;
      end
    end
  end

  // drain of the PCs that change owner or address map
  always_comb begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      affected[p] = owner_valid[p] != claimed[p]
                    || (owner_valid[p] && owner_class[p] != claim_class[p])
                    || (owner_valid[p] && map_changed[owner_class[p]]);
      busy[p] = !credit_full[p] || pending_pcs[p];
    end
  end

  assign map_copy = state == COPY && slot == LAST_SLOT;

  // The hold is registered, as it runs to every class port. Anything that slips through in the
  // first drain cycle is caught by the busy check.
  always_ff @(posedge clk) begin
    if (!rst_n || map_copy) begin
      hold_pcs <= '0;
    end else if (state == DRAIN || state == COPY) begin
      hold_pcs <= affected;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      crc <= '1;
      finish_err <= 1'b0;
      finish_activate <= 1'b0;
      activate_answer <= 1'b0;
      activate_err <= 1'b0;
      table_valid <= 1'b0;
      table_check <= 1'b0;
      table_copy <= 1'b0;
      claimed <= '0;
      map_conflict <= 1'b0;
      table_fault <= 1'b0;
      row_count <= '0;
      quiet <= '0;
    end else begin
      activate_answer <= 1'b0;
      activate_err <= 1'b0;
      table_valid <= 1'b0;
      table_check <= 1'b0;
      table_copy <= 1'b0;

      unique case (state)
        IDLE: begin
          crc <= '1;
          step <= '0;
          if (cfg_pending) begin
            state <= CHECKSUM;
          end
        end

        CHECKSUM: begin
          crc <= crc16_step(crc, cfg_packet[16 * (4'd15 - step[3:0]) +: 16]);
          step <= step + 1'b1;
          if (step[3:0] == 4'd15) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          step <= '0;
          finish_err <= !packet_ok;
          finish_activate <= packet_ok && opcode == CFG_ACTIVATE;
          if (packet_ok && opcode == CFG_WRITE_ROWS) begin
            state <= ROWS;
          end else begin
            state <= FINISH;
          end
        end

        ROWS: begin
          table_valid <= 1'b1;
          table_row <= first_row + SLOT_W'(step[2:0]);
          table_entry <= cfg_packet[16 + 24 * step[2:0] +: 24];
          step <= step + 1'b1;
          if (step[2:0] == last_index) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          step <= '0;
          claimed <= '0;
          claim_class <= '0;
          map_conflict <= 1'b0;
          if (cfg_take) begin
            state <= finish_activate ? MAP_PASS : IDLE;
          end
        end

        MAP_PASS: begin
          // A class may list one PC more than once.
          if ((pass_entry >> shadow_k[pass_class]) == '0) begin
            claimed[pass_pc] <= 1'b1;
            claim_class[pass_pc] <= pass_class;
            if (claimed[pass_pc] && claim_class[pass_pc] != pass_class) begin
              map_conflict <= 1'b1;
            end
          end
          step <= step + 1'b1;
          if (step == 6'd63) begin
            state <= TABLE_CHECK;
          end
        end

        TABLE_CHECK: begin
          table_check <= 1'b1;
          row_count <= '0;
          table_fault <= 1'b0;
          previous_direction <= '0;
          seen_read <= '0;
          seen_write <= '0;
          seen_refresh <= '0;
          activation_history <= '0;
          refresh_history <= '0;
          read_distance <= '1;
          write_distance <= '1;
          clear_read_row <= {NUM_PC_IDS{NO_ENTRY}};
          clear_write_row <= {NUM_PC_IDS{NO_ENTRY}};
          state <= STREAM;
        end

        STREAM: begin
          if (row_valid != '0) begin
            if (row_fault || refresh_fault || row_valid != '1) begin
              table_fault <= 1'b1;
            end
            for (int p = 0; p < NUM_PC_IDS; p++) begin
              activation_history[p] <= {activation_history[p][REFRESH_WINDOW-2:0], row_bundle[p] || row_refresh[p]};
              refresh_history[p] <= {refresh_history[p][REFRESH_SPACING-2:0], row_refresh[p]};
              if (row_read[p]) begin
                read_distance[p] <= DISTANCE_W'(1);
              end else if (read_distance[p] != '1) begin
                read_distance[p] <= read_distance[p] + 1'b1;
              end
              if (row_write[p]) begin
                write_distance[p] <= DISTANCE_W'(1);
              end else if (write_distance[p] != '1) begin
                write_distance[p] <= write_distance[p] + 1'b1;
              end
              if (row_read_clear[p]) begin
                clear_read_row[p] <= clear_row;
              end
              if (row_write_clear[p]) begin
                clear_write_row[p] <= clear_row;
              end
            end
            previous_direction <= direction;
            if (row_count == '0) begin
              first_direction <= direction;
            end
            if (row_count == LAST_SLOT) begin
              for (int n = 0; n < NUM_CHANNELS; n++) begin
                if ((direction[n] & first_direction[n]) != '0) begin
                  table_fault <= 1'b1;
                end
              end
              state <= RESULT;
            end
            for (int n = 0; n < NUM_CHANNELS; n++) begin
              if (row_kind[n] == KIND_READ) begin
                seen_read[NUM_PCS * n + int'(row_pc[n])] <= 1'b1;
              end
              if (row_kind[n] == KIND_WRITE) begin
                seen_write[NUM_PCS * n + int'(row_pc[n])] <= 1'b1;
              end
              if (row_kind[n] == KIND_REFRESH) begin
                seen_refresh[NUM_PCS * n + int'(row_pc[n])] <= 1'b1;
              end
            end
            row_count <= row_count + 1'b1;
          end
        end

        RESULT: begin
          quiet <= '0;
          if (table_legal) begin
            state <= DRAIN;
          end else begin
            activate_answer <= 1'b1;
            activate_err <= 1'b1;
            state <= IDLE;
          end
        end

        DRAIN: begin
          if ((affected & busy) != '0) begin
            quiet <= '0;
          end else if (quiet != 6'(DRAIN_CYCLES)) begin
            quiet <= quiet + 1'b1;
          end
          // two registers to the partition pins, where the pulse must meet slot 125
          if (quiet == 6'(DRAIN_CYCLES) && slot == COPY_SLOT - SLOT_W'(2)) begin
            table_copy <= 1'b1;
            state <= COPY;
          end
        end

        COPY: begin
          if (slot == LAST_SLOT) begin
            activate_answer <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // streamed rows, registered after the long run from the links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_kind <= stream_kind;
    row_pc <= stream_pc;
  end

endmodule
