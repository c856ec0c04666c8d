// IEEE 1149.1 TAP controller

module rcc_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_logic_reset,
  output logic segsel,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  input  logic segment_tdo
);

  // state encoding of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SEGSEL = 4'b0010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ACC_0001;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [31:0] idcode_shift;
  logic bypass_shift;
  logic dr_tdo;

  // follow TMS
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : IDLE;
      IDLE: state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : IDLE;
      default: state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // capture and shift instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update instruction on falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // capture and shift IDCODE and BYPASS
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
    end
  end

  // select data register
  always_comb begin
    case (ir)
      IR_IDCODE: dr_tdo = idcode_shift[0];
      IR_SEGSEL: dr_tdo = segment_tdo;
      default: dr_tdo = bypass_shift;
    endcase
  end

  // drive TDO on falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_tdo;
    end else begin
      tdo <= 1'b0;
    end
  end

  assign test_logic_reset = state == RESET;
  assign segsel = ir == IR_SEGSEL;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_dr = state == UPDATE_DR;

endmodule
