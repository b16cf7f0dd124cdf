// Register file, command sequencing and event counters in the core clock domain.
module fbe_regs
  import fbe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                acc_valid,
  input  logic                acc_we,
  input  logic [9:0]          acc_addr,
  input  logic [31:0]         acc_wdata,
  output logic                acc_done,
  output logic [31:0]         acc_rdata,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [ROW_BITS-1:0] cmd_row,
  input  logic                copy_busy,
  input  logic                readout_busy,
  input  logic                readout_request,
  input  logic [ROW_BITS-1:0] readout_row,

  output logic                dp_clear,
  output logic                close_cmd,
  output logic                accept_enable,

  input  logic                sweep_busy,
  input  logic                unit_idle,
  input  logic                burst_open,
  input  logic [ROW_BITS-1:0] burst_open_row,
  input  logic                input_idle,
  input  logic                offer_idle,
  input  logic [11:0]         free_count,

  input  logic                ev_beat,
  input  logic                ev_burst,
  input  logic                ev_row_error,
  input  logic                ev_index_error,
  input  logic [LANES-1:0]    ev_full_row,
  input  logic [LANES-1:0]    ev_incomplete,
  input  logic                ev_dropped
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_READOUT,
    ACCESS_WAIT_CLEAR,
    ACCESS_DONE
  } access_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_SWEEP
  } clear_phase_t;

  access_state_t access_state;
  clear_phase_t  clear_phase;
  logic          clear_settle;
  logic          close_after_clear;
  logic          slot_full;
  logic          close_write;
  logic          readout_close;
  logic          readout_close_done;

  // DECODE
  logic write_control;
  logic write_readout;
  logic readout_blocked;
  logic clear_go;

  assign write_control = acc_we && (acc_addr == REG_CONTROL);
  assign write_readout = acc_we && (acc_addr == REG_READOUT);
  assign readout_blocked = slot_full || readout_busy;
  assign clear_go = !copy_busy && !sweep_busy;

  // STATUS
  logic        clear_busy;
  logic        status_idle;
  logic        error_flag;                 // an error counter has counted
  logic [31:0] status_word;

  assign clear_busy = (clear_phase != CLEAR_IDLE);
  assign status_idle = unit_idle && !sweep_busy && !clear_busy && !burst_open;

  always_comb begin
    status_word = '0;
    status_word[0] = sweep_busy;
    status_word[1] = status_idle;
    status_word[2] = slot_full || readout_busy;
    status_word[3] = burst_open;
    status_word[4] = clear_busy;
    status_word[5] = error_flag;
    status_word[10:8] = 3'(LANES);
  end

  // COUNTERS
  logic        beat_event;
  logic        burst_event;
  logic        row_error_event;
  logic        index_error_event;
  logic [2:0]  full_row_events;
  logic [2:0]  incomplete_events;
  logic        dropped_event;
  logic [31:0] beat_count;
  logic [31:0] burst_count;
  logic [31:0] row_error_count;
  logic [31:0] index_error_count;
  logic [31:0] full_row_count;
  logic [31:0] incomplete_count;
  logic [31:0] dropped_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      burst_event <= 1'b0;
      row_error_event <= 1'b0;
      index_error_event <= 1'b0;
      full_row_events <= '0;
      incomplete_events <= '0;
      dropped_event <= 1'b0;
    end else if (dp_clear) begin
      beat_event <= 1'b0;
      burst_event <= 1'b0;
      row_error_event <= 1'b0;
      index_error_event <= 1'b0;
      full_row_events <= '0;
      incomplete_events <= '0;
      dropped_event <= 1'b0;
    end else begin
      beat_event <= ev_beat;
      burst_event <= ev_burst;
      row_error_event <= ev_row_error;
      index_error_event <= ev_index_error;
      full_row_events <= 3'($countones(ev_full_row));
      incomplete_events <= 3'($countones(ev_incomplete));
      dropped_event <= ev_dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      burst_count <= '0;
      row_error_count <= '0;
      index_error_count <= '0;
      full_row_count <= '0;
      incomplete_count <= '0;
      dropped_count <= '0;
    end else if (dp_clear) begin
      beat_count <= '0;
      burst_count <= '0;
      row_error_count <= '0;
      index_error_count <= '0;
      full_row_count <= '0;
      incomplete_count <= '0;
      dropped_count <= '0;
    end else begin
      beat_count <= beat_count + 32'(beat_event);
      burst_count <= burst_count + 32'(burst_event);
      row_error_count <= row_error_count + 32'(row_error_event);
      index_error_count <= index_error_count + 32'(index_error_event);
      full_row_count <= full_row_count + 32'(full_row_events);
      incomplete_count <= incomplete_count + 32'(incomplete_events);
      dropped_count <= dropped_count + 32'(dropped_event);
    end
  end

  // ERROR FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else begin
      error_flag <= !dp_clear && (error_flag || row_error_event || index_error_event || |incomplete_events || dropped_event);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (acc_addr)
      REG_ID:              read_value = ID_VALUE;
      REG_STATUS:          read_value = status_word;
      REG_BEATS:           read_value = beat_count;
      REG_BURSTS:          read_value = burst_count;
      REG_ROW_ERRORS:      read_value = row_error_count;
      REG_INDEX_ERRORS:    read_value = index_error_count;
      REG_FULL_ROWS:       read_value = full_row_count;
      REG_INCOMPLETE_ROWS: read_value = incomplete_count;
      REG_DROPPED_BURSTS:  read_value = dropped_count;
      REG_FREE_NODES:      read_value = 32'(free_count);
      default:             read_value = '0;
    endcase
    if (acc_we) begin
      read_value = '0;
    end
  end

  // ACCESS SEQUENCE
  // A waiting write is dropped when its request goes away, which only
  // happens when the register port is reset in the middle of the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      clear_phase <= CLEAR_IDLE;
      clear_settle <= 1'b0;
      close_after_clear <= 1'b0;
      slot_full <= 1'b0;
      cmd_row <= '0;
      acc_done <= 1'b0;
      acc_rdata <= '0;
      dp_clear <= 1'b0;
      close_write <= 1'b0;
      readout_close_done <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      dp_clear <= 1'b0;
      close_write <= 1'b0;
      clear_settle <= dp_clear;
      readout_close_done <= (readout_close_done || readout_close) && access_state == ACCESS_WAIT_READOUT;

      if (cmd_valid && cmd_ready) begin
        slot_full <= 1'b0;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (acc_valid) begin
            acc_rdata <= read_value;
            if (write_readout && readout_blocked) begin
              access_state <= ACCESS_WAIT_READOUT;
            end else if (write_control && acc_wdata[0]) begin
              access_state <= ACCESS_WAIT_CLEAR;
              clear_phase <= CLEAR_WAIT;
              close_after_clear <= acc_wdata[1];
            end else begin
              access_state <= ACCESS_DONE;
              acc_done <= 1'b1;
              if (write_readout) begin
                slot_full <= 1'b1;
                cmd_row <= acc_wdata[ROW_BITS-1:0];
              end
              if (write_control && acc_wdata[1]) begin
                close_write <= 1'b1;
              end
            end
          end
        end
        ACCESS_WAIT_READOUT: begin
          if (!acc_valid) begin
            access_state <= ACCESS_IDLE;
          end else if (!readout_blocked) begin
            access_state <= ACCESS_DONE;
            acc_done <= 1'b1;
            slot_full <= 1'b1;
            cmd_row <= acc_wdata[ROW_BITS-1:0];
          end
        end
        ACCESS_WAIT_CLEAR: begin
          if (!acc_valid) begin
            access_state <= ACCESS_IDLE;
            clear_phase <= CLEAR_IDLE;
          end else if (clear_go) begin
            access_state <= ACCESS_DONE;
            acc_done <= 1'b1;
            dp_clear <= 1'b1;
            close_write <= close_after_clear;
            clear_phase <= CLEAR_SWEEP;
          end
        end
        ACCESS_DONE: begin
          if (!acc_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase

      // The sweep flag rises one cycle after the clear pulse, so the settle
      // cycle keeps the clear busy across that gap.
      if (clear_phase == CLEAR_SWEEP && !dp_clear && !clear_settle && !sweep_busy) begin
        clear_phase <= CLEAR_IDLE;
      end
    end
  end

  // READOUT BEHIND AN OPEN BURST
  // A readout waits while a lane holds its row, and an open burst holds it until CLOSE. With a second READOUT held
  // on the port the host cannot write that CLOSE, so the block closes the burst itself, once for each held write.
  // It waits until every beat taken has left the input unit, since a burst still queued there goes behind the
  // readout anyway, and until the comparator has stopped offering beats, so that a burst still being sent is not cut.
  assign readout_close = access_state == ACCESS_WAIT_READOUT && !readout_close_done
                      && readout_request && burst_open && burst_open_row == readout_row
                      && input_idle && offer_idle;

  // COMMAND OUTPUTS
  assign close_cmd = close_write || readout_close;
  assign cmd_valid = slot_full && !sweep_busy && !clear_busy;
  assign accept_enable = !sweep_busy && !clear_busy;

endmodule
