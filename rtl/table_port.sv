// ----------------------------------------------------------------------------
// table_port.sv  Register access to the engine tables
// ----------------------------------------------------------------------------
module table_port (
  input  logic             clk,
  input  logic             rst,

  input  logic             local_valid,
  input  logic             local_write,
  input  logic [15:0]      local_address,
  input  logic [31:0]      local_wdata,
  output logic             local_done,
  output logic [31:0]      local_rdata,

  output logic [2:0]       station_we,
  output logic [2:0]       station_re,
  output logic [2:0]       station_select,   // 0 t0, 1 position, 2 r(t), 3 mask, 4 occupancy, 5 status
  output logic [9:0]       station_address,
  output logic [35:0]      station_data,
  input  logic [2:0]       station_done,
  input  logic [2:0][35:0] station_rdata,

  output logic             geometry_we,
  output logic             geometry_re,
  output logic [9:0]       geometry_address,
  output logic [73:0]      geometry_data,
  input  logic             geometry_done,
  input  logic [73:0]      geometry_rdata,

  output logic             momentum_we,
  output logic             momentum_re,
  output logic [11:0]      momentum_address,
  output logic [11:0]      momentum_data,
  input  logic             momentum_done,
  input  logic [11:0]      momentum_rdata
);

  typedef enum logic [3:0] {
    WORD_NONE, WORD_T0, WORD_RT, WORD_POSITION, WORD_GEOMETRY, WORD_MOMENTUM,
    WORD_MASK, WORD_OCCUPANCY, WORD_STATUS
  } word_t;

  // ==========================================================================
  // Window decode
  // ==========================================================================
  logic       in_station, in_geometry, in_momentum, in_tubes;
  logic [1:0] station;
  word_t      word;
  logic       last_word, read_only;

  always_comb begin
    in_station  = local_address[15:12] == 4'h1 || local_address[15:12] == 4'h2
                  || local_address[15:12] == 4'h3;
    in_geometry = local_address[15:12] == 4'h4;
    in_momentum = local_address[15:12] == 4'h5;
    in_tubes    = local_address[15:12] == 4'h6;
    station     = local_address[13:12] - 2'd1;

    word = WORD_NONE;
    if (in_station) begin
      case (local_address[11:10])
        2'd0:    word = WORD_T0;
        2'd1:    word = WORD_RT;
        default: word = WORD_POSITION;
      endcase
    end
    if (in_geometry) word = WORD_GEOMETRY;
    if (in_momentum) word = WORD_MOMENTUM;

    // occupancy, status and masks
    if (in_tubes) begin
      if (local_address[11:10] != 2'd3) begin
        word    = WORD_OCCUPANCY;
        station = local_address[11:10];
      end else if (local_address[9:2] == '0 && local_address[1:0] != 2'd3) begin
        word    = WORD_STATUS;
        station = local_address[1:0];
      end else if (local_address[9] && local_address[8:7] != 2'd3) begin
        word    = WORD_MASK;
        station = local_address[8:7];
      end
    end
    read_only = word == WORD_OCCUPANCY || word == WORD_STATUS;

    case (word)
      WORD_POSITION: last_word = local_address[0];
      WORD_GEOMETRY: last_word = local_address[1:0] == 2'd3;
      default:       last_word = 1'b1;
    endcase
  end

  // bits above every field, ignored on write
  logic unused_wdata;

  assign unused_wdata = ^local_wdata[31:20];

  // ==========================================================================
  // Staging
  // ==========================================================================
  // Each stage holds the entry being assembled. A word is merged into it, and
  // only the last word of an entry writes the merged entry to the table, so a
  // lookup never finds an entry with some words old and some new.
  logic [35:0] position_stage, position_entry;
  logic [73:0] geometry_stage, geometry_entry;

  always_comb begin
    position_entry = position_stage;
    if (local_address[0]) position_entry[16:0]  = local_wdata[16:0];
    else                  position_entry[35:17] = local_wdata[18:0];

    geometry_entry = geometry_stage;
    case (local_address[1:0])
      2'd0:    geometry_entry[17:0]  = local_wdata[17:0];
      2'd1:    geometry_entry[35:18] = local_wdata[17:0];
      2'd2:    geometry_entry[53:36] = local_wdata[17:0];
      default: geometry_entry[73:54] = local_wdata[19:0];
    endcase
  end

  // ==========================================================================
  // Table strobes
  // ==========================================================================
  logic       waiting;
  logic       unit_done;
  word_t      read_word;
  logic [1:0] read_part;
  logic [1:0] read_station;

  assign unit_done = |station_done || geometry_done || momentum_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      station_we       <= '0;
      station_re       <= '0;
      station_select   <= '0;
      station_address  <= '0;
      station_data     <= '0;
      geometry_we      <= 1'b0;
      geometry_re      <= 1'b0;
      geometry_address <= '0;
      geometry_data    <= '0;
      momentum_we      <= 1'b0;
      momentum_re      <= 1'b0;
      momentum_address <= '0;
      momentum_data    <= '0;
      position_stage   <= '0;
      geometry_stage   <= '0;
      waiting          <= 1'b0;
      read_word        <= WORD_NONE;
      read_part        <= '0;
      read_station     <= '0;
    end else begin
      station_we  <= '0;
      station_re  <= '0;
      geometry_we <= 1'b0;
      geometry_re <= 1'b0;
      momentum_we <= 1'b0;
      momentum_re <= 1'b0;

      if (unit_done) waiting <= 1'b0;

      if (local_valid && !waiting) begin
        read_word    <= word;
        if (local_write) read_word <= WORD_NONE;
        read_part    <= local_address[1:0];
        read_station <= station;

        // station tables
        if (word == WORD_T0 || word == WORD_RT || word == WORD_POSITION) begin
          station_select  <= local_address[11] ? 3'd1 : {1'b0, local_address[10], 1'b0};
          station_address <= local_address[11] ? local_address[10:1] : local_address[9:0];
          case (word)
            WORD_T0:  station_data <= 36'(local_wdata[9:0]);
            WORD_RT:  station_data <= 36'(local_wdata[11:0]);
            default:  station_data <= position_entry;
          endcase
          if (word == WORD_POSITION && local_write) position_stage <= position_entry;
          station_we[station] <= local_write && last_word;
          station_re[station] <= !local_write;
        end

        // masks, occupancy and status, the last two read only
        if (word == WORD_MASK || word == WORD_OCCUPANCY || word == WORD_STATUS) begin
          case (word)
            WORD_MASK:      station_select <= 3'd3;
            WORD_OCCUPANCY: station_select <= 3'd4;
            default:        station_select <= 3'd5;
          endcase
          station_address     <= word == WORD_MASK ? {3'd0, local_address[6:0]} : local_address[9:0];
          station_data        <= 36'(local_wdata[7:0]);
          station_we[station] <= local_write && !read_only;
          station_re[station] <= !local_write;
        end

        // seed geometry
        if (word == WORD_GEOMETRY) begin
          geometry_address <= local_address[11:2];
          geometry_data    <= geometry_entry;
          if (local_write) geometry_stage <= geometry_entry;
          geometry_we <= local_write && last_word;
          geometry_re <= !local_write;
        end

        // momentum
        if (word == WORD_MOMENTUM) begin
          momentum_address <= local_address[11:0];
          momentum_data    <= local_wdata[11:0];
          momentum_we      <= local_write;
          momentum_re      <= !local_write;
        end

        waiting <= word != WORD_NONE && !(local_write && (!last_word || read_only));
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  // Staged words, writes of read-only words and addresses outside the windows
  // complete in the next cycle without a table access. Outside addresses read
  // as 0.
  logic [35:0] station_word;

  assign station_word = station_rdata[read_station];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_done  <= 1'b0;
      local_rdata <= '0;
    end else begin
      local_done  <= 1'b0;
      local_rdata <= '0;

      if (local_valid && !waiting && (word == WORD_NONE || (local_write && (!last_word || read_only))))
        local_done <= 1'b1;

      if (waiting && unit_done) begin
        local_done <= 1'b1;
        case (read_word)
          WORD_T0:        local_rdata <= 32'(station_word[9:0]);
          WORD_RT:        local_rdata <= 32'(station_word[11:0]);
          WORD_POSITION:  local_rdata <= read_part[0] ? 32'(station_word[16:0]) : 32'(station_word[35:17]);
          WORD_GEOMETRY:  begin
            case (read_part)
              2'd0:    local_rdata <= 32'(geometry_rdata[17:0]);
              2'd1:    local_rdata <= 32'(geometry_rdata[35:18]);
              2'd2:    local_rdata <= 32'(geometry_rdata[53:36]);
              default: local_rdata <= 32'(geometry_rdata[73:54]);
            endcase
          end
          WORD_MOMENTUM:  local_rdata <= 32'(momentum_rdata);
          WORD_MASK:      local_rdata <= 32'(station_word[7:0]);
          WORD_OCCUPANCY: local_rdata <= 32'(station_word[15:0]);
          WORD_STATUS:    local_rdata <= station_word[31:0];
          default:        local_rdata <= '0;
        endcase
      end
    end
  end

endmodule
