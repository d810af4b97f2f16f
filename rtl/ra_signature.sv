// Signature packet of a site and the link merge. The own packet is a header, one word per assigned line in
// assignment order and a pad word when the count is even, so every packet has an even length. Packets from the
// upstream site pass through whole: a header fixes the length, and the own packet only starts between packets.
// The link output is a two-word buffer whose ready input is registered, so a transfer is taken off the buffer
// in the cycle after it and the next word is shown at once.
module ra_signature #(
  parameter int SPARES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           site_id,
  input  logic                 emit_start,
  input  logic [1:0]           status,
  input  logic                 range_flag,
  input  logic [4:0]           region_number,
  input  logic [5:0]           order_count,
  input  logic [2*SPARES-1:0]  order_dims,
  input  logic [SPARES*10-1:0] row_lines,
  input  logic [SPARES*10-1:0] column_lines,
  output logic                 packet_sent,
  input  logic                 link_in_valid,
  output logic                 link_in_ready,
  input  logic [15:0]          link_in_data,
  output logic                 link_out_valid,
  input  logic                 link_out_ready,
  output logic [15:0]          link_out_data
);

  localparam int INDEX_BITS = $clog2(SPARES);

  logic        in_valid;
  logic        in_pop;
  logic [15:0] in_data;
  logic [5:0]  pass_left;
  logic [5:0]  pass_length;

  // own packet
  logic        own_active;
  logic        own_send;
  logic [5:0]  own_index;
  logic [5:0]  own_spares;
  logic [5:0]  own_last;
  logic [4:0]  row_pointer;
  logic [4:0]  column_pointer;
  logic        own_dim;
  logic [9:0]  own_line;
  logic [15:0] own_word;

  // output buffer
  logic        out_ready;
  logic        out_shown;
  logic        out_taken;
  logic [1:0]  out_count;
  logic [1:0]  out_count_left;
  logic        out_read;
  logic        out_read_left;
  logic        out_write;
  logic [15:0] out_word0;
  logic [15:0] out_word1;
  logic        out_tail0;
  logic        out_tail1;
  logic        out_space;
  logic        out_push;
  logic [15:0] out_push_word;
  logic        out_push_tail;

  ra_skid_buffer #(
    .WIDTH (16)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (link_in_valid),
    .in_ready  (link_in_ready),
    .in_data   (link_in_data),
    .accept    (1'b1),
    .out_valid (in_valid),
    .out_pop   (in_pop),
    .out_data  (in_data),
    .empty     ()
  );

  // words after a passing header, pad included
  assign pass_length = in_data[5:0] + {5'd0, ~in_data[0]};

  assign own_dim  = order_dims[own_index[4:0] - 5'd1];
  assign own_line = own_dim ? column_lines[column_pointer[INDEX_BITS-1:0]*10 +: 10] :
                              row_lines[row_pointer[INDEX_BITS-1:0]*10 +: 10];

  always_comb begin
    if (own_index == 6'd0) begin
      own_word = {site_id, status, range_flag, region_number, own_spares};
    end else if (own_index <= own_spares) begin
      own_word = {1'b1, own_dim, 4'd0, own_line};
    end else begin
      own_word = 16'd0;
    end
  end

  // merge: a passing packet goes on to its end, the own packet starts only between packets
  assign own_send      = own_active & (pass_left == 6'd0);
  assign in_pop        = out_space & in_valid & ~own_send;
  assign out_push      = out_space & (own_send | in_valid);
  assign out_push_word = own_send ? own_word : in_data;
  assign out_push_tail = own_send & (own_index == own_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_left      <= 6'd0;
      own_active     <= 1'b0;
      own_index      <= 6'd0;
      own_spares     <= 6'd0;
      own_last       <= 6'd0;
      row_pointer    <= 5'd0;
      column_pointer <= 5'd0;
    end else begin
      if (emit_start) begin
        own_active     <= 1'b1;
        own_index      <= 6'd0;
        own_spares     <= (status == 2'd0) ? order_count : 6'd0;
        own_last       <= (status == 2'd0) ? order_count + {5'd0, ~order_count[0]} : 6'd1;
        row_pointer    <= 5'd0;
        column_pointer <= 5'd0;
      end
      if (in_pop) begin
        pass_left <= (pass_left == 6'd0) ? pass_length : pass_left - 6'd1;
      end
      if (out_space && own_send) begin
        own_index <= own_index + 6'd1;
        if (own_index != 6'd0 && own_index <= own_spares) begin
          if (own_dim) begin
            column_pointer <= column_pointer + 5'd1;
          end else begin
            row_pointer <= row_pointer + 5'd1;
          end
        end
        if (own_index == own_last) begin
          own_active <= 1'b0;
        end
      end
    end
  end

  // Output buffer. A word shown at an edge where ready was high is gone in the next cycle
  assign out_taken      = out_shown & out_ready;
  assign out_count_left = out_count - {1'b0, out_taken};
  assign out_read_left  = out_read ^ out_taken;
  assign out_space      = out_count_left != 2'd2;
  assign link_out_valid = out_count_left != 2'd0;
  assign link_out_data  = out_read_left ? out_word1 : out_word0;
  assign packet_sent    = out_taken & (out_read ? out_tail1 : out_tail0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      out_shown <= 1'b0;
      out_count <= 2'd0;
      out_read  <= 1'b0;
      out_write <= 1'b0;
      out_tail0 <= 1'b0;
      out_tail1 <= 1'b0;
    end else begin
      out_ready <= link_out_ready;
      out_shown <= link_out_valid;
      out_count <= out_count_left + {1'b0, out_push};
      out_read  <= out_read_left;
      if (out_push) begin
        out_write <= ~out_write;
        if (out_write) begin
          out_tail1 <= out_push_tail;
        end else begin
          out_tail0 <= out_push_tail;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && !out_write) begin
      out_word0 <= out_push_word;
    end
    if (out_push && out_write) begin
      out_word1 <= out_push_word;
    end
  end

endmodule
