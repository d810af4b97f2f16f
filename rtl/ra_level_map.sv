// Count-level bitmaps of one dimension in a two-port 512x32 macro, with a summary flop per bitmap word. Word
// (count - 1) * 32 + group has a bit for each line of the group at that count, and its summary bit is set exactly
// when the word is not empty. The build writes all 512 words from the count memory, and afterwards a line move
// is a bit clear in the old level and a bit set in the new one, each a read-modify-write forwarded like the
// counts. The finder walks the summaries in stages to the highest level, its first group and its first line.
module ra_level_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        build_start,
  output logic        count_read,
  output logic [7:0]  count_pair,
  input  logic [15:0] count_even,
  input  logic [15:0] count_odd,
  input  logic        move_valid,
  input  logic [9:0]  move_line,
  input  logic [4:0]  move_old,
  input  logic [4:0]  move_new,
  input  logic        find_start,
  output logic        find_valid,
  output logic [4:0]  find_level,
  output logic [9:0]  find_line,
  output logic        busy,
  output logic        mem_a_read,
  output logic        mem_a_write,
  output logic [8:0]  mem_a_addr,
  output logic [31:0] mem_a_wdata,
  input  logic [31:0] mem_a_rdata,
  output logic        mem_b_read,
  output logic        mem_b_write,
  output logic [8:0]  mem_b_addr,
  output logic [31:0] mem_b_wdata
);

  localparam logic [1:0] BIT_SET   = 2'd0;
  localparam logic [1:0] BIT_CLEAR = 2'd1;
  localparam logic [1:0] BIT_PEEK  = 2'd2;

  // build
  logic        read_active;
  logic [7:0]  read_pair;
  logic        fill1_valid;
  logic [7:0]  fill1_pair;
  logic        fill2_valid;
  logic [7:0]  fill2_pair;
  logic [19:0] arriving_levels;
  logic [6:0][19:0] fill_slot;
  logic [6:0]  fill_clk;
  logic        drain_load;
  logic        drain_clk;
  logic [31:0][4:0] drain_level;
  logic        drain_active;
  logic [2:0]  drain_step;
  logic [4:0]  drain_group;
  logic [31:0] drain_word_a;
  logic [31:0] drain_word_b;
  logic [8:0]  drain_addr_a;
  logic [8:0]  drain_addr_b;

  // read-modify-write pipeline
  logic        pending_valid;
  logic [8:0]  pending_addr;
  logic [4:0]  pending_bit;
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [8:0]  op_addr;
  logic [4:0]  op_bit;
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [8:0]  stage2_addr;
  logic [4:0]  stage2_bit;
  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [8:0]  stage3_addr;
  logic [4:0]  stage3_bit;
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_word;
  logic        landed1_valid;
  logic [8:0]  landed1_addr;
  logic [31:0] landed1_word;
  logic        landed2_valid;
  logic [8:0]  landed2_addr;
  logic [31:0] landed2_word;
  logic [31:0] current_word;
  logic [31:0] new_word;
  logic        stage3_write;

  // summaries
  logic [511:0] summary;
  logic         summary_clk;
  logic         summary_write;
  logic [4:0]   summary_group;
  logic [15:0]  summary_level_write;
  logic [15:0]  summary_level_value;

  // finder
  logic [7:0]  find_stage;
  logic [15:0] level_any;
  logic [3:0]  top_index;
  logic        top_found;
  logic [31:0] top_groups;
  logic [4:0]  top_group;
  logic [31:0] peek_word;
  logic        peek_issue;
  logic [3:0]  first_level;
  logic        first_level_found;
  logic [4:0]  first_group;
  logic [4:0]  first_bit;

  function automatic logic [4:0] count_level(input logic [7:0] count);
    if (count > 8'd16) begin
      return 5'd16;
    end
    return count[4:0];
  endfunction

  // build: count words, four lines a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_pair    <= 8'd0;
      fill1_valid  <= 1'b0;
      fill2_valid  <= 1'b0;
      drain_active <= 1'b0;
      drain_step   <= 3'd0;
    end else begin
      if (build_start) begin
        read_active <= 1'b1;
      end else if (read_pair == 8'd255) begin
        read_active <= 1'b0;
      end
      if (read_active) begin
        read_pair <= read_pair + 8'd1;
      end else begin
        read_pair <= 8'd0;
      end
      fill1_valid <= read_active;
      fill2_valid <= fill1_valid;
      if (drain_load) begin
        drain_active <= 1'b1;
        drain_step   <= 3'd0;
      end else if (drain_active) begin
        drain_step <= drain_step + 3'd1;
        if (drain_step == 3'd7) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  assign count_read = read_active;
  assign count_pair = read_pair;

  // Four lines arrive a cycle. Slots 0 to 6 of a group wait in gated registers, and the eighth goes straight to
  // the drain copy with them
  assign arriving_levels = {count_level(count_odd[15:8]), count_level(count_odd[7:0]),
                            count_level(count_even[15:8]), count_level(count_even[7:0])};
  assign drain_load      = fill2_valid & (fill2_pair[2:0] == 3'd7);

  for (genvar slot = 0; slot < 7; slot++) begin : g_fill
    ra_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill2_valid & (fill2_pair[2:0] == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[slot])
    );

    logic [19:0] slot_levels;

    always_ff @(posedge fill_clk[slot]) begin
      slot_levels <= arriving_levels;
    end

    assign fill_slot[slot] = slot_levels;
  end

  ra_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_level <= {arriving_levels, fill_slot};
    drain_group <= fill2_pair[7:3];
  end

  always_ff @(posedge clk) begin
    fill1_pair <= read_pair;
    fill2_pair <= fill1_pair;
  end

  // two levels of the group a cycle
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      drain_word_a[b] = drain_level[b] == {1'b0, drain_step, 1'b1};
      drain_word_b[b] = drain_level[b] == {drain_step + 4'd1, 1'b0};
    end
  end

  assign drain_addr_a = {drain_step, 1'b0, drain_group};
  assign drain_addr_b = {drain_step, 1'b1, drain_group};

  // line moves become a clear and, one cycle later, a set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= move_valid & (move_old != 5'd0) & (move_new != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    pending_addr <= {move_new[3:0] - 4'd1, move_line[9:5]};
    pending_bit  <= move_line[4:0];
  end

  always_comb begin
    op_valid = 1'b0;
    op_kind  = BIT_PEEK;
    op_addr  = {top_index, top_group};
    op_bit   = move_line[4:0];
    if (pending_valid) begin
      op_valid = 1'b1;
      op_kind  = BIT_SET;
      op_addr  = pending_addr;
      op_bit   = pending_bit;
    end else if (move_valid && move_old != 5'd0) begin
      op_valid = 1'b1;
      op_kind  = BIT_CLEAR;
      op_addr  = {move_old[3:0] - 4'd1, move_line[9:5]};
    end else if (move_valid && move_new != 5'd0) begin
      op_valid = 1'b1;
      op_kind  = BIT_SET;
      op_addr  = {move_new[3:0] - 4'd1, move_line[9:5]};
    end else if (peek_issue) begin
      op_valid = 1'b1;
    end
  end

  // port A reads, port B writes, except during the build
  always_comb begin
    mem_a_read  = op_valid;
    mem_a_write = 1'b0;
    mem_a_addr  = op_addr;
    mem_a_wdata = drain_word_a;
    mem_b_read  = 1'b0;
    mem_b_write = write_valid;
    mem_b_addr  = write_addr;
    mem_b_wdata = write_word;
    if (drain_active) begin
      mem_a_read  = 1'b0;
      mem_a_write = 1'b1;
      mem_a_addr  = drain_addr_a;
      mem_b_write = 1'b1;
      mem_b_addr  = drain_addr_b;
      mem_b_wdata = drain_word_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      write_valid   <= 1'b0;
      landed1_valid <= 1'b0;
      landed2_valid <= 1'b0;
    end else begin
      stage2_valid  <= op_valid;
      stage3_valid  <= stage2_valid;
      write_valid   <= stage3_write;
      landed1_valid <= write_valid;
      landed2_valid <= landed1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind  <= op_kind;
    stage2_addr  <= op_addr;
    stage2_bit   <= op_bit;
    stage3_kind  <= stage2_kind;
    stage3_addr  <= stage2_addr;
    stage3_bit   <= stage2_bit;
    write_addr   <= stage3_addr;
    write_word   <= new_word;
    landed1_addr <= write_addr;
    landed1_word <= write_word;
    landed2_addr <= landed1_addr;
    landed2_word <= landed1_word;
  end

  // forward select, youngest write first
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

  always_comb begin
    new_word = current_word;
    if (stage3_kind == BIT_SET) begin
      new_word[stage3_bit] = 1'b1;
    end
    if (stage3_kind == BIT_CLEAR) begin
      new_word[stage3_bit] = 1'b0;
    end
  end

  assign stage3_write = stage3_valid & (stage3_kind != BIT_PEEK);

  // Summary flops, written by the build two levels at a time or by a bit move. Both writes of a cycle are in
  // one group, and in the build port A always takes the even level index, so a bit needs only its group and
  // level selects.
  always_comb begin
    summary_group       = stage3_addr[4:0];
    summary_level_write = '0;
    summary_level_value = '0;
    if (drain_active) begin
      summary_group = drain_group;
      for (int k = 0; k < 16; k++) begin
        summary_level_write[k] = k[3:1] == drain_step;
        summary_level_value[k] = k[0] ? |drain_word_b : |drain_word_a;
      end
    end else if (stage3_write) begin
      for (int k = 0; k < 16; k++) begin
        summary_level_write[k] = k[3:0] == stage3_addr[8:5];
        summary_level_value[k] = |new_word;
      end
    end
  end

  assign summary_write = |summary_level_write;

  ra_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_write),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    for (int k = 0; k < 16; k++) begin
      for (int g = 0; g < 32; g++) begin
        if (summary_level_write[k] && summary_group == 5'(g)) begin
          summary[k*32+g] <= summary_level_value[k];
        end
      end
    end
  end

  // finder: level flags, top level, first group, peek through the pipeline, first line
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      level_any[k] = |summary[k*32 +: 32];
    end
  end

  always_comb begin
    first_level       = 4'd0;
    first_level_found = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (level_any[k]) begin
        first_level       = 4'(k);
        first_level_found = 1'b1;
      end
    end
  end

  assign top_groups = summary[top_index*32 +: 32];

  always_comb begin
    first_group = 5'd0;
    for (int g = 31; g >= 0; g--) begin
      if (top_groups[g]) begin
        first_group = 5'(g);
      end
    end
  end

  always_comb begin
    first_bit = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (peek_word[b]) begin
        first_bit = 5'(b);
      end
    end
  end

  assign peek_issue = find_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_stage <= 8'd0;
      find_valid <= 1'b0;
    end else begin
      find_stage <= {find_stage[6:0], find_start};
      find_valid <= find_stage[5];
    end
  end

  always_ff @(posedge clk) begin
    if (find_stage[0]) begin
      top_index <= first_level;
      top_found <= first_level_found;
    end
    if (find_stage[1]) begin
      top_group <= first_group;
    end
    if (find_stage[4]) begin
      peek_word <= current_word;
    end
    if (find_stage[5]) begin
      find_level <= (top_found && peek_word != 32'd0) ? {1'b0, top_index} + 5'd1 : 5'd0;
      find_line  <= {top_group, first_bit};
    end
  end

  assign busy = read_active | fill1_valid | fill2_valid | drain_active | pending_valid | stage2_valid |
                stage3_valid | write_valid | (find_stage != 8'd0) | find_valid;

endmodule
