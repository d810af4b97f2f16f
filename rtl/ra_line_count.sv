// Fail counts of one dimension, two 8-bit counts in each word of a two-port 512x16 macro (word = line / 2).
// An update reads its word on port A, adds or takes one in the cycle after the registered read data and writes
// the word back on port B, three edges after the read. The three writes that had not landed when the read was
// taken are compared by word address and forwarded, the youngest first, so updates of one word in consecutive
// cycles add up as if taken one at a time. The oldest of them lands at the very edge of the read, and the macro
// returns garbage for such a collision, which is why it is forwarded like the others.
module ra_line_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_valid,
  input  logic [7:0]  clear_index,
  input  logic        build_read,
  input  logic [7:0]  build_pair,
  output logic [15:0] build_even,
  output logic [15:0] build_odd,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [1:0]  op_move,
  input  logic        op_capture,
  input  logic [9:0]  op_line,
  output logic        check_valid,
  output logic [9:0]  check_line,
  output logic [7:0]  check_count,
  input  logic        check_drop,
  output logic        result_valid,
  output logic [9:0]  result_line,
  output logic [4:0]  result_old,
  output logic [4:0]  result_new,
  output logic        busy,
  output logic        mem_a_read,
  output logic        mem_a_write,
  output logic [8:0]  mem_a_addr,
  output logic [15:0] mem_a_wdata,
  input  logic [15:0] mem_a_rdata,
  output logic        mem_b_read,
  output logic        mem_b_write,
  output logic [8:0]  mem_b_addr,
  output logic [15:0] mem_b_wdata,
  input  logic [15:0] mem_b_rdata
);

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_UP       = 2'd1;
  localparam logic [1:0] KIND_DOWN     = 2'd2;
  localparam logic [1:0] MOVE_NONE     = 2'd0;
  localparam logic [1:0] MOVE_REMOVE   = 2'd2;
  localparam logic [1:0] MOVE_RESTORE  = 2'd3;

  // read and compute stages
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [1:0]  stage2_move;
  logic        stage2_capture;
  logic [9:0]  stage2_line;
  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [1:0]  stage3_move;
  logic        stage3_capture;
  logic [9:0]  stage3_line;

  // writes in flight: issued now, landed one and two edges ago
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [15:0] write_word;
  logic        landed1_valid;
  logic [8:0]  landed1_addr;
  logic [15:0] landed1_word;
  logic        landed2_valid;
  logic [8:0]  landed2_addr;
  logic [15:0] landed2_word;

  logic [8:0]  stage3_addr;
  logic [15:0] current_word;
  logic [7:0]  old_count;
  logic [7:0]  new_count;
  logic [15:0] new_word;
  logic        stage3_write;
  logic [4:0]  old_level;
  logic [4:0]  new_level;

  // port A: clear, build read or update read
  always_comb begin
    mem_a_read  = 1'b0;
    mem_a_write = 1'b0;
    mem_a_addr  = {op_line[9:1]};
    mem_a_wdata = 16'd0;
    if (clear_valid) begin
      mem_a_write = 1'b1;
      mem_a_addr  = {clear_index, 1'b0};
    end else if (build_read) begin
      mem_a_read = 1'b1;
      mem_a_addr = {build_pair, 1'b0};
    end else if (op_valid) begin
      mem_a_read = 1'b1;
    end
  end

  // port B: clear, build read or update write
  always_comb begin
    mem_b_read  = 1'b0;
    mem_b_write = 1'b0;
    mem_b_addr  = write_addr;
    mem_b_wdata = write_word;
    if (clear_valid) begin
      mem_b_write = 1'b1;
      mem_b_addr  = {clear_index, 1'b1};
      mem_b_wdata = 16'd0;
    end else if (build_read) begin
      mem_b_read = 1'b1;
      mem_b_addr = {build_pair, 1'b1};
    end else if (write_valid) begin
      mem_b_write = 1'b1;
    end
  end

  assign build_even = mem_a_rdata;
  assign build_odd  = mem_b_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      write_valid   <= 1'b0;
      landed1_valid <= 1'b0;
      landed2_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      stage2_valid  <= op_valid & ~clear_valid & ~build_read;
      stage3_valid  <= stage2_valid;
      write_valid   <= stage3_write;
      landed1_valid <= write_valid;
      landed2_valid <= landed1_valid;
      result_valid  <= stage3_valid & (stage3_move != MOVE_NONE);
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind    <= op_kind;
    stage2_move    <= op_move;
    stage2_capture <= op_capture;
    stage2_line    <= op_line;
    stage3_kind    <= stage2_kind;
    stage3_move    <= stage2_move;
    stage3_capture <= stage2_capture;
    stage3_line    <= stage2_line;
    write_addr     <= stage3_addr;
    write_word     <= new_word;
    landed1_addr   <= write_addr;
    landed1_word   <= write_word;
    landed2_addr   <= landed1_addr;
    landed2_word   <= landed1_word;
  end

  // forward select, youngest write first
  assign stage3_addr = stage3_line[9:1];

  always_comb begin
    if (write_valid && write_addr == stage3_addr) begin
      current_word = write_word;
    end else if (landed1_valid && landed1_addr == stage3_addr) begin
      current_word = landed1_word;
    end else if (landed2_valid && landed2_addr == stage3_addr) begin
      current_word = landed2_word;
    end else begin
      current_word = mem_a_rdata;
    end
  end

  assign old_count = stage3_line[0] ? current_word[15:8] : current_word[7:0];

  // saturating step
  always_comb begin
    new_count = old_count;
    if (stage3_kind == KIND_UP && old_count != 8'hff) begin
      new_count = old_count + 8'd1;
    end
    if (stage3_kind == KIND_DOWN && old_count != 8'h00) begin
      new_count = old_count - 8'd1;
    end
  end

  assign new_word     = stage3_line[0] ? {new_count, current_word[7:0]} : {current_word[15:8], new_count};
  assign stage3_write = stage3_valid & (stage3_kind != KIND_READ) & ~(stage3_capture & check_drop);

  assign check_valid = stage3_valid & stage3_capture;
  assign check_line  = stage3_line;
  assign check_count = old_count;

  // level move of the line, counts above 16 only occur on lines in no level
  assign old_level = (old_count > 8'd16) ? 5'd16 : old_count[4:0];
  assign new_level = (new_count > 8'd16) ? 5'd16 : new_count[4:0];

  always_ff @(posedge clk) begin
    result_line <= stage3_line;
    case (stage3_move)
      MOVE_REMOVE: begin
        result_old <= old_level;
        result_new <= 5'd0;
      end
      MOVE_RESTORE: begin
        result_old <= 5'd0;
        result_new <= old_level;
      end
      default: begin
        result_old <= old_level;
        result_new <= new_level;
      end
    endcase
  end

  assign busy = stage2_valid | stage3_valid | write_valid | result_valid;

endmodule
