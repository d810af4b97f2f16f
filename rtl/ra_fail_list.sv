// Fail list of a site in a single-port 512x32 macro. Entries are {row, column}, 20 bits, packed eight to five
// words, so the list holds 819 of them. Appends fill a word register and write each word as it completes, and a
// flush writes the partial word at the end of capture. A scan reads one word a cycle and hands on the one or two
// entries that complete in it, issuing a read only while the consumer has room for everything in flight.
module ra_fail_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_start,
  input  logic        append_valid,
  input  logic [19:0] append_entry,
  input  logic        flush,
  output logic        full,
  input  logic        scan_start,
  input  logic [4:0]  scan_room,
  output logic        scan_busy,
  output logic        out_valid0,
  output logic        out_valid1,
  output logic [19:0] out_entry0,
  output logic [19:0] out_entry1,
  output logic        mem_read,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata
);

  localparam logic [9:0] LIST_ENTRIES = 10'd819;

  // append side
  logic [9:0]  entry_count;
  logic        pack_valid;
  logic [19:0] pack_entry;
  logic [2:0]  pack_slot;
  logic [31:0] pack_word;
  logic [31:0] pack_word_next;
  logic [31:0] pack_wdata;
  logic        pack_write;
  logic [8:0]  write_addr;
  logic [8:0]  words_used;

  // scan side
  logic        scan_active;
  logic [8:0]  read_word;
  logic [2:0]  read_slot;
  logic        read_issue;
  logic        stage2_valid;
  logic [2:0]  stage2_slot;
  logic        stage3_valid;
  logic [2:0]  stage3_slot;
  logic [15:0] previous_high;
  logic [9:0]  emit_count;
  logic [19:0] unpack0;
  logic [19:0] unpack1;
  logic        unpack_two;
  logic [2:0]  in_flight;

  assign full = entry_count == LIST_ENTRIES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 10'd0;
      pack_valid  <= 1'b0;
    end else begin
      if (region_start) begin
        entry_count <= 10'd0;
      end else if (append_valid) begin
        entry_count <= entry_count + 10'd1;
      end
      pack_valid <= append_valid;
    end
  end

  // The slot of an entry in its five-word group decides which word it completes
  always_comb begin
    pack_write     = 1'b0;
    pack_wdata     = pack_word;
    pack_word_next = pack_word;
    case (pack_slot)
      3'd0: begin
        pack_word_next = {12'd0, pack_entry};
      end
      3'd1: begin
        pack_write     = 1'b1;
        pack_wdata     = {pack_entry[11:0], pack_word[19:0]};
        pack_word_next = {24'd0, pack_entry[19:12]};
      end
      3'd2: begin
        pack_word_next = {4'd0, pack_entry, pack_word[7:0]};
      end
      3'd3: begin
        pack_write     = 1'b1;
        pack_wdata     = {pack_entry[3:0], pack_word[27:0]};
        pack_word_next = {16'd0, pack_entry[19:4]};
      end
      3'd4: begin
        pack_write     = 1'b1;
        pack_wdata     = {pack_entry[15:0], pack_word[15:0]};
        pack_word_next = {28'd0, pack_entry[19:16]};
      end
      3'd5: begin
        pack_word_next = {8'd0, pack_entry, pack_word[3:0]};
      end
      3'd6: begin
        pack_write     = 1'b1;
        pack_wdata     = {pack_entry[7:0], pack_word[23:0]};
        pack_word_next = {20'd0, pack_entry[19:8]};
      end
      default: begin
        pack_write     = 1'b1;
        pack_wdata     = {pack_entry, pack_word[11:0]};
        pack_word_next = 32'd0;
      end
    endcase
    pack_write = pack_write & pack_valid;
  end

  always_ff @(posedge clk) begin
    pack_entry <= append_entry;
    if (pack_valid) begin
      pack_word <= pack_word_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_slot  <= 3'd0;
      write_addr <= 9'd0;
      words_used <= 9'd0;
    end else begin
      if (region_start) begin
        pack_slot  <= 3'd0;
        write_addr <= 9'd0;
      end else begin
        if (pack_valid) begin
          pack_slot <= pack_slot + 3'd1;
        end
        if (pack_write) begin
          write_addr <= write_addr + 9'd1;
        end
      end
      if (flush) begin
        words_used <= write_addr + {8'd0, pack_slot != 3'd0};
      end
    end
  end

  // scan reads, limited by the room left downstream
  assign in_flight  = {2'd0, stage2_valid} + {2'd0, stage3_valid} + {2'd0, out_valid0};
  assign read_issue = scan_active & ({1'b0, scan_room} >= {2'd0, in_flight, 1'b0} + 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active  <= 1'b0;
      read_word    <= 9'd0;
      read_slot    <= 3'd0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      emit_count   <= 10'd0;
      out_valid0   <= 1'b0;
      out_valid1   <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active <= words_used != 9'd0;
        read_word   <= 9'd0;
        read_slot   <= 3'd0;
        emit_count  <= 10'd0;
      end else begin
        if (read_issue) begin
          read_word <= read_word + 9'd1;
          read_slot <= (read_slot == 3'd4) ? 3'd0 : read_slot + 3'd1;
          if (read_word + 9'd1 == words_used) begin
            scan_active <= 1'b0;
          end
        end
        if (stage3_valid) begin
          emit_count <= emit_count + (unpack_two ? 10'd2 : 10'd1);
        end
      end
      stage2_valid <= read_issue;
      stage3_valid <= stage2_valid;
      out_valid0   <= stage3_valid & (emit_count < entry_count);
      out_valid1   <= stage3_valid & unpack_two & (emit_count + 10'd1 < entry_count);
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot <= read_slot;
    stage3_slot <= stage2_slot;
    if (stage3_valid) begin
      previous_high <= mem_rdata[31:16];
    end
    out_entry0 <= unpack0;
    out_entry1 <= unpack1;
  end

  // entries that end in the arriving word
  always_comb begin
    unpack0    = mem_rdata[19:0];
    unpack1    = mem_rdata[27:8];
    unpack_two = 1'b0;
    case (stage3_slot)
      3'd1: begin
        unpack0    = {mem_rdata[7:0], previous_high[15:4]};
        unpack1    = mem_rdata[27:8];
        unpack_two = 1'b1;
      end
      3'd2: begin
        unpack0 = {mem_rdata[15:0], previous_high[15:12]};
      end
      3'd3: begin
        unpack0    = {mem_rdata[3:0], previous_high[15:0]};
        unpack1    = mem_rdata[23:4];
        unpack_two = 1'b1;
      end
      3'd4: begin
        unpack0    = {mem_rdata[11:0], previous_high[15:8]};
        unpack1    = mem_rdata[31:12];
        unpack_two = 1'b1;
      end
      default: begin
        unpack0 = mem_rdata[19:0];
      end
    endcase
  end

  assign scan_busy = scan_active | stage2_valid | stage3_valid | out_valid0;

  // macro port
  always_comb begin
    mem_read  = read_issue;
    mem_write = 1'b0;
    mem_addr  = read_word;
    mem_wdata = pack_wdata;
    if (pack_write) begin
      mem_write = 1'b1;
      mem_addr  = write_addr;
    end else if (flush) begin
      mem_write = pack_slot != 3'd0;
      mem_addr  = write_addr;
      mem_wdata = pack_word;
    end
  end

endmodule
