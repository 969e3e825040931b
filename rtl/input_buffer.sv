// Packet input buffer

module input_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Packet input port
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  // Intake stop during the clearing sweep
  input  logic         hold,

  // Head beat towards the decoder
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop
);

  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;
  logic [127:0] entry_second;
  logic         push;
  logic         load_head;
  logic         head_from_input;
  logic         load_second;

  // Count the entries
  assign push = in_valid & in_ready;
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  // Keep the head beat in the first entry
  assign load_head = ((occupancy == 2'd0) & push) | ((occupancy == 2'd1) & pop & push) | ((occupancy == 2'd2) & pop);
  assign head_from_input = occupancy != 2'd2;
  assign load_second = push & (occupancy == 2'd1) & ~pop;

  // Occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      in_ready <= ~hold & (occupancy_next != 2'd2);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data <= head_from_input ? in_data : entry_second;
    end
    if (load_second) begin
      entry_second <= in_data;
    end
  end

  assign head_valid = occupancy != 2'd0;

endmodule
