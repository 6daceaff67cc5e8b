module dir_control (
  input  logic clk,
  input  logic rst_n,
  input  logic dir_req,
  input  logic frame_start,
  input  logic rx_frame,
  input  logic tx_frame,
  output logic dir,
  output logic dir_pending,
  output logic tx_clock_en,
  output logic rx_clock_en,
  output logic rx_return,
  output logic tx_flush
);

  typedef enum logic [1:0] {
    RECEIVE,
    TRANSMIT,
    FLUSH
  } direction_state_t;

  direction_state_t state;
  logic [4:0]       flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      flush_count <= 5'd0;
      rx_return <= 1'b0;
    end else begin
      rx_return <= 1'b0;
      case (state)
        RECEIVE: begin
          // the guard strip raises rx_frame a cycle after the frame start
          if (dir_req && !frame_start && !rx_frame) begin
            state <= TRANSMIT;
          end
        end
        TRANSMIT: begin
          if (!dir_req && !tx_frame) begin
            state <= FLUSH;
            flush_count <= 5'd0;
          end
        end
        FLUSH: begin
          // a frame that starts during the flush makes the change wait again
          if (dir_req || tx_frame) begin
            state <= TRANSMIT;
          end else if (flush_count == 5'd31) begin
            state <= RECEIVE;
            rx_return <= 1'b1;
          end else begin
            flush_count <= flush_count + 5'd1;
          end
        end
        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  assign dir = state != RECEIVE;
  assign dir_pending = dir_req != dir;
  assign tx_clock_en = state != RECEIVE;
  assign rx_clock_en = state == RECEIVE;
  assign tx_flush = state == FLUSH;

endmodule
