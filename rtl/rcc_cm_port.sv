// Context memory port

module rcc_cm_port import rcc_pkg::*; #(
  parameter int CLIENTS = 7,
  parameter int YIELDING = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CLIENTS-1:0] client_valid,
  input  logic [CLIENTS-1:0] client_write,
  input  logic [CM_ADDR_W-1:0] client_addr [CLIENTS],
  input  logic [CM_TAG_W-1:0] client_tag [CLIENTS],
  input  logic [3:0] client_mask [CLIENTS],
  input  logic [127:0] client_data [CLIENTS],
  output logic [CLIENTS-1:0] client_ready,
  output logic can_issue_next,
  output logic rsp_valid,
  output logic [CM_TAG_W-1:0] rsp_tag,
  output logic [127:0] rsp_data,
  output logic restarting,
  output logic cm_req_valid,
  output logic cm_req_write,
  output logic [CM_ADDR_W-1:0] cm_req_addr,
  output logic [CM_TAG_W-1:0] cm_req_tag,
  output logic [3:0] cm_req_mask,
  output logic [127:0] cm_req_data,
  input  logic cm_req_credit,
  input  logic cm_rsp_valid,
  input  logic [CM_TAG_W-1:0] cm_rsp_tag,
  input  logic [127:0] cm_rsp_data,
  output logic cm_rsp_credit,
  output logic cm_restart_req,
  input  logic cm_restart_ack
);

  typedef enum logic [1:0] {
    WAIT_LOW = 2'd0,
    WAIT_HIGH = 2'd1,
    RUNNING = 2'd2
  } restart_t;

  restart_t state;
  logic ack_pin;
  logic credit_pin;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic running;
  logic running_next;
  logic can_issue;
  logic issue;
  logic [$clog2(CLIENTS)-1:0] chosen;
  logic [CLIENTS-1:0] offered;
  logic [2:0] later_wait;
  logic later_turn;
  logic rsp_pin_valid;
  logic [CM_TAG_W-1:0] rsp_pin_tag;
  logic [127:0] rsp_pin_data;

  // register pins
  // The acknowledge is sampled through reset too, so that the handshake sees an acknowledge that DMA still holds
  // from the previous restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
      rsp_pin_valid <= 1'b0;
    end else begin
      credit_pin <= cm_req_credit;
      rsp_pin_valid <= cm_rsp_valid;
    end
    ack_pin <= cm_restart_ack;
    rsp_pin_tag <= cm_rsp_tag;
    rsp_pin_data <= cm_rsp_data;
  end

  // restart handshake
  // Wait for the acknowledge to be low first, because a reset can arrive before DMA has dropped the previous one.
  // The wait runs during reset too, since DMA may drop the old acknowledge and raise the new one before release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_restart_req <= 1'b1;
      if (!ack_pin) begin
        state <= WAIT_HIGH;
      end else if (state != WAIT_HIGH) begin
        state <= WAIT_LOW;
      end
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!ack_pin) begin
            state <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (ack_pin) begin
            state <= RUNNING;
            cm_restart_req <= 1'b0;
          end
        end
        default: begin
          state <= RUNNING;
        end
      endcase
    end
  end

  // keep the handshake's end in a flop of its own
  always_comb begin
    case (state)
      WAIT_LOW: running_next = 1'b0;
      WAIT_HIGH: running_next = ack_pin;
      default: running_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  assign restarting = !running;

  // Give the clients after the yielding one a turn once one of them has waited eight cycles. Spill writes of
  // many QPs can come in every cycle, and would otherwise keep the ring reads out for good.
  always_comb begin
    offered = client_valid;
    offered[YIELDING] = client_valid[YIELDING] && !(later_turn && (client_valid[CLIENTS-1:YIELDING+1] != '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_wait <= '0;
      later_turn <= 1'b0;
    end else if ((client_valid[CLIENTS-1:YIELDING+1] == '0) || (issue && (chosen > $clog2(CLIENTS)'(YIELDING)))) begin
      later_wait <= '0;
      later_turn <= 1'b0;
    end else if (later_wait == 3'd7) begin
      later_turn <= 1'b1;
    end else begin
      later_wait <= later_wait + 1'b1;
    end
  end

  for (genvar i = 0; i < CLIENTS; i++) begin : g_ready
    if (i == 0) begin : g_first
      assign client_ready[i] = can_issue;
    end else if (i == YIELDING) begin : g_yielding
      assign client_ready[i] = can_issue && !(later_turn && (client_valid[CLIENTS-1:YIELDING+1] != '0))
                            && (offered[i-1:0] == '0);
    end else begin : g_later
      assign client_ready[i] = can_issue && (offered[i-1:0] == '0);
    end
  end

  always_comb begin
    chosen = '0;
    for (int i = CLIENTS - 1; i >= 0; i--) begin
      if (offered[i]) begin
        chosen = $clog2(CLIENTS)'(i);
      end
    end
  end

  assign issue = can_issue && (offered != '0);

  // count request credits
  // Keep the permission to issue in a flop of its own, because every client's ready and the inbox's take follow
  // from it. Its next value goes out too, so that the victim queue can report its free places from a flop.
  assign credits_next = credits - 4'(issue) + 4'(credit_pin);
  assign can_issue_next = running_next && (restarting || (credits_next != 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || restarting) begin
      credits <= 4'(CM_REQ_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_issue <= 1'b0;
    end else begin
      can_issue <= can_issue_next;
    end
  end

  // register request pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_req_valid <= 1'b0;
    end else begin
      cm_req_valid <= issue;
    end
  end

  // hold request fields behind a clock gate
  logic request_clk;

  rcc_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    cm_req_write <= client_write[chosen];
    cm_req_addr <= client_addr[chosen];
    cm_req_tag <= client_write[chosen] ? '0 : client_tag[chosen];
    cm_req_mask <= client_write[chosen] ? client_mask[chosen] : 4'd0;
    cm_req_data <= client_write[chosen] ? client_data[chosen] : '0;
  end

  // deliver responses
  // Deliver straight from the pin register and return the credit in the next cycle. Every read client reserved room
  // for its data when it issued the read.
  assign rsp_valid = rsp_pin_valid && !restarting;
  assign rsp_tag = rsp_pin_tag;
  assign rsp_data = rsp_pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_rsp_credit <= 1'b0;
    end else begin
      cm_rsp_credit <= rsp_valid;
    end
  end

endmodule
