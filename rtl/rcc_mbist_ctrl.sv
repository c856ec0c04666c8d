// MBIST controller, March C-

module rcc_mbist_ctrl #(
  parameter int MACROS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic running,
  output logic done,
  output logic [MACROS-1:0] fail,
  output logic mbist_en,
  output logic mbist_ce,
  output logic mbist_we,
  output logic [7:0] mbist_addr,
  output logic mbist_wbit,
  output logic mbist_cmp,
  output logic mbist_ebit,
  input  logic [MACROS-1:0] macro_fail
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    RUN = 2'd1,
    FLUSH = 2'd2,
    DONE = 2'd3
  } state_t;

  // march elements in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Raise done 64 cycles after the last check updates fail, two tck periods with clk at 800 MHz. Done and every fail
  // bit cross to tck through synchronizers of their own, so the fail bits must have settled there before done rises.
  localparam logic [6:0] CHECK_CYCLES = 7'd3;
  localparam logic [6:0] SETTLE_CYCLES = 7'd64;
  localparam logic [6:0] FLUSH_CYCLES = CHECK_CYCLES + SETTLE_CYCLES;

  state_t state;
  state_t state_next;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic [6:0] flush_count;
  logic read_write_element;
  logic down_element;
  logic write_op;
  logic read_expect;
  logic write_bit;
  logic last_address;
  logic last_op;
  logic issue_expect;
  logic check;

  // decode current element
  assign read_write_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign read_expect = (element == 3'd2) || (element == 3'd4);
  assign write_bit = (element == 3'd1) || (element == 3'd3);
  assign write_op = (element == 3'd0) || (read_write_element && phase);
  assign last_address = down_element ? (address == 8'd0) : (address == 8'hff);
  assign last_op = last_address && (!read_write_element || phase);

  // choose next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!start) begin
          state_next = IDLE;
        end else if (last_op && (element == LAST_ELEMENT)) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!start) begin
          state_next = IDLE;
        end else if (flush_count == FLUSH_CYCLES - 7'd1) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!start) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
      flush_count <= 7'd0;
    end else begin
      state <= state_next;
      if (state != RUN) begin
        element <= 3'd0;
        address <= 8'd0;
        phase <= 1'b0;
      end else if (read_write_element && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hff : 8'd0;
        end else if (down_element) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
      if (state == FLUSH) begin
        flush_count <= flush_count + 7'd1;
      end else begin
        flush_count <= 7'd0;
      end
    end
  end

  // register collar controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en <= 1'b0;
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_wbit <= 1'b0;
      issue_expect <= 1'b0;
    end else begin
      mbist_en <= (state_next == RUN) || (state_next == FLUSH);
      mbist_ce <= (state == RUN) && start;
      mbist_we <= write_op;
      mbist_addr <= address;
      mbist_wbit <= write_bit;
      issue_expect <= read_expect;
    end
  end

  // Compare one cycle after the address and check one cycle later, because the macro output and the collar's
  // mismatch flop each add a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_cmp <= 1'b0;
      mbist_ebit <= 1'b0;
      check <= 1'b0;
    end else begin
      mbist_cmp <= mbist_ce && !mbist_we;
      mbist_ebit <= issue_expect;
      check <= mbist_cmp;
    end
  end

  // collect sticky fails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == IDLE) && start) begin
      fail <= '0;
    end else if (check) begin
      fail <= fail | macro_fail;
    end
  end

  // Take done from a flop of its own, because a decode of the state could glitch on the step from RUN to FLUSH and
  // the tck synchronizer would catch it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state_next == DONE;
    end
  end

  assign running = (state == RUN) || (state == FLUSH);

endmodule
