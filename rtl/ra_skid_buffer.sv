// Input port of a valid/ready stream, made of the port register and a two-entry buffer. Valid, data and our own
// ready go straight into the port register, so a transfer is only seen in the cycle after it. Ready promises room
// for that word even if the consumer stalls, and the consumer takes words from the port register directly while
// the buffer is empty, which keeps one word a cycle flowing.
module ra_skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             accept,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             port_valid;
  logic             port_ready;
  logic [WIDTH-1:0] port_data;
  logic             port_word;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_select;
  logic             read_select;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             bypass;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  assign port_word = port_valid & port_ready;

  // A word from the port is stored unless it leaves at once
  assign bypass    = count == 2'd0;
  assign out_valid = bypass ? port_word : 1'b1;
  assign out_data  = bypass ? port_data : (read_select ? entry1 : entry0);
  assign pop       = out_pop & out_valid & ~bypass;
  assign push      = port_word & ~(bypass & out_pop);

  always_ff @(posedge clk) begin
    if (push && !write_select) begin
      entry0 <= port_data;
    end
    if (push && write_select) begin
      entry1 <= port_data;
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign empty      = count_next == 2'd0;

  // The word of a transfer at this edge is not known yet, so ready counts it as taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      count        <= 2'd0;
      in_ready     <= 1'b0;
    end else begin
      if (push) begin
        write_select <= ~write_select;
      end
      if (pop) begin
        read_select <= ~read_select;
      end
      count    <= count_next;
      in_ready <= accept & ({1'b0, count_next} + {2'd0, in_ready} <= 3'd1);
    end
  end

endmodule
