// Configuration bubble for a memory write
//
// A write to MEM_WRITE asks for a bubble. The bubble takes the next link slot, ahead of replays
// and new packets, travels the pipeline and comes back through the stale input. If the target
// stage set its retry bit, another bubble is sent, and otherwise the write has been done and the
// request is answered. A ring reset abandons the write: a try that is out may still land, but it
// is not answered and no further try is sent.
module mau_hub_bubble
  import mau_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic abandon,
  input  logic [PHV_BITS/2-1:0] write_data,
  input  bubble_header_t header,
  input  logic bubble_returned,
  input  logic bubble_retry,
  output logic bubble_request,
  output logic bubble_next,
  output logic [PHV_BITS-1:0] bubble_data,
  output logic idle,
  output logic done
);

  typedef enum logic [1:0] {
    BUBBLE_IDLE,
    BUBBLE_WAIT,
    BUBBLE_FLIGHT
  } bubble_state_t;

  bubble_state_t state;
  bubble_state_t state_next;
  logic abandoned;
  logic cut;

  assign cut = abandoned || abandon;

  always_comb begin
    state_next = state;
    case (state)
      BUBBLE_IDLE: begin
        if (start) begin
          state_next = BUBBLE_WAIT;
        end
      end
      BUBBLE_WAIT: begin
        state_next = BUBBLE_FLIGHT;
      end
      default: begin
        if (bubble_returned && bubble_retry && !cut) begin
          state_next = BUBBLE_WAIT;
        end else if (bubble_returned) begin
          state_next = BUBBLE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUBBLE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (state_next == BUBBLE_IDLE) begin
      abandoned <= 1'b0;
    end else if (abandon) begin
      abandoned <= 1'b1;
    end
  end

  // The queue reads a row only when the head can leave on the next edge, so it looks one cycle ahead
  assign bubble_request = state == BUBBLE_WAIT;
  assign bubble_next = state_next == BUBBLE_WAIT;
  assign idle = state == BUBBLE_IDLE;
  assign done = state == BUBBLE_FLIGHT && bubble_returned && !bubble_retry && !cut;

  // Bubble slot
  assign bubble_data = {{(PHV_BITS - BUBBLE_HEADER_LSB - $bits(bubble_header_t)){1'b0}}, header, write_data};

endmodule
