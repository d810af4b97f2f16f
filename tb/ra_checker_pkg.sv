// Site model and fail-stream stimulus of the inishmore_ra testbench
`timescale 1ns/1ps
package ra_checker_pkg;

  localparam int SPARES = 16;
  localparam int LIST_LIMIT = 819;
  localparam int LINES = 1024;

  localparam int STATUS_REPAIRED = 0;
  localparam int STATUS_UNREPAIRABLE = 1;
  localparam int STATUS_ABORTED = 2;

  // One signature packet as the site must send it
  class ra_packet;
    int site;
    int region;
    int status;
    bit range_flag;
    bit content_unchecked;
    int bist_starts_ahead;
    logic [15:0] words[$];
    int cell_row[$];
    int cell_column[$];
  endclass

  // One allocator decision, a row or column, or the crossing lines of a flip
  class ra_decision;
    bit column;
    bit flipped;
    int lines[$];
  endclass

  // One site in stream order: settings, capture, bound, allocation and packet
  class ra_site_model;
    int site;
    int region_number;
    bit allow_repeats;
    string violation;
    int flips;
    int regions_by_status[3];

    // settings as received, latched at region open
    int geometry_rows;
    int geometry_columns;
    int setting_rows;
    int setting_columns;
    int setting_depth;

    bit region_open;
    int rows;
    int columns;
    int spare_rows;
    int spare_columns;
    int depth;
    bit range_flag;
    bit aborted;

    int row_count[LINES];
    int column_count[LINES];
    bit row_assigned[LINES];
    bit column_assigned[LINES];
    int assigned_rows;
    int assigned_columns;
    int remaining;

    int list_row[$];
    int list_column[$];
    bit must_column[$];
    int must_line[$];
    ra_decision decisions[$];
    int stack_base;

    bit reported[int];
    int cell_row[$];
    int cell_column[$];

    function new(int site_id);
      site = site_id;
      allow_repeats = 0;
      flips = 0;
      regions_by_status = '{0, 0, 0};
      reset();
    endfunction

    function void reset();
      region_number = 0;
      geometry_rows = LINES;
      geometry_columns = LINES;
      setting_rows = SPARES;
      setting_columns = SPARES;
      setting_depth = 4;
      region_open = 0;
      violation = "";
    endfunction

    function void command(logic [31:0] word);
      case (word[31:28])
        4'd1: begin
          geometry_rows = int'(word[19:10]) + 1;
          geometry_columns = int'(word[9:0]) + 1;
        end
        4'd2: begin
          setting_depth = (word[14:12] > 3'd4) ? 4 : int'(word[14:12]);
          setting_rows = (int'(word[9:5]) > SPARES) ? SPARES : int'(word[9:5]);
          setting_columns = (int'(word[4:0]) > SPARES) ? SPARES : int'(word[4:0]);
        end
        default: ;
      endcase
    endfunction

    function void open_region();
      region_open = 1;
      rows = geometry_rows;
      columns = geometry_columns;
      spare_rows = setting_rows;
      spare_columns = setting_columns;
      depth = setting_depth;
      range_flag = 0;
      aborted = 0;
      for (int i = 0; i < LINES; i++) begin
        row_count[i] = 0;
        column_count[i] = 0;
        row_assigned[i] = 0;
        column_assigned[i] = 0;
      end
      assigned_rows = 0;
      assigned_columns = 0;
      list_row.delete();
      list_column.delete();
      must_column.delete();
      must_line.delete();
      decisions.delete();
      stack_base = 0;
      reported.delete();
      cell_row.delete();
      cell_column.delete();
    endfunction

    function void assign_line(bit column, int line);
      if (column) begin
        column_assigned[line] = 1;
        assigned_columns++;
      end
      else begin
        row_assigned[line] = 1;
        assigned_rows++;
      end
    endfunction

    function void free_line(bit column, int line);
      if (column) begin
        column_assigned[line] = 0;
        assigned_columns--;
      end
      else begin
        row_assigned[line] = 0;
        assigned_rows--;
      end
    endfunction

    function void capture(int row, int column);
      if (reported.exists(row * LINES + column) && !allow_repeats && violation == "")
        $sformat(violation, "site %0d reports cell (%0d,%0d) twice in one region", site, row, column);
      reported[row * LINES + column] = 1;

      // range
      if (row >= rows || column >= columns) begin
        range_flag = 1;
        return;
      end
      cell_row.push_back(row);
      cell_column.push_back(column);
      if (aborted)
        return;
      if (row_assigned[row] || column_assigned[column])
        return;

      // count and list
      if (list_row.size() >= LIST_LIMIT) begin
        aborted = 1;
        return;
      end
      row_count[row]++;
      column_count[column]++;
      list_row.push_back(row);
      list_column.push_back(column);

      // must-repair, row first
      if (row_count[row] > spare_columns) begin
        if (assigned_rows >= spare_rows) begin
          aborted = 1;
          return;
        end
        assign_line(0, row);
        must_column.push_back(0);
        must_line.push_back(row);
      end
      if (column_count[column] > spare_rows) begin
        if (assigned_columns >= spare_columns) begin
          aborted = 1;
          return;
        end
        assign_line(1, column);
        must_column.push_back(1);
        must_line.push_back(column);
      end
    endfunction

    // counts of the fails that lie on no assigned line
    function void recount();
      for (int i = 0; i < LINES; i++) begin
        row_count[i] = 0;
        column_count[i] = 0;
      end
      remaining = 0;
      foreach (list_row[i]) begin
        if (!row_assigned[list_row[i]] && !column_assigned[list_column[i]]) begin
          row_count[list_row[i]]++;
          column_count[list_column[i]]++;
          remaining++;
        end
      end
    endfunction

    function void push_decision(ra_decision entry);
      if (decisions.size() - stack_base >= depth)
        stack_base++;
      decisions.push_back(entry);
    endfunction

    // pop and flip, 0 once the stack is empty
    function bit backtrack();
      ra_decision entry;
      ra_decision flip;
      int line;
      bit seen_line[int];
      while (decisions.size() > stack_base) begin
        entry = decisions.pop_back();
        foreach (entry.lines[i])
          free_line(entry.column, entry.lines[i]);
        if (entry.flipped)
          continue;
        flip = new();
        flip.column = !entry.column;
        flip.flipped = 1;
        line = entry.lines[0];
        seen_line.delete();
        foreach (list_row[i]) begin
          if (row_assigned[list_row[i]] || column_assigned[list_column[i]])
            continue;
          if (!entry.column && list_row[i] == line && !seen_line.exists(list_column[i])) begin
            seen_line[list_column[i]] = 1;
            flip.lines.push_back(list_column[i]);
          end
          if (entry.column && list_column[i] == line && !seen_line.exists(list_row[i])) begin
            seen_line[list_row[i]] = 1;
            flip.lines.push_back(list_row[i]);
          end
        end
        if (flip.column && flip.lines.size() > spare_columns - assigned_columns)
          continue;
        if (!flip.column && flip.lines.size() > spare_rows - assigned_rows)
          continue;
        foreach (flip.lines[i])
          assign_line(flip.column, flip.lines[i]);
        push_decision(flip);
        flips++;
        return 1;
      end
      return 0;
    endfunction

    function int allocate();
      int steps;
      int free_rows;
      int free_columns;
      int best_row;
      int best_column;
      bit stuck;
      ra_decision entry;
      steps = 0;
      forever begin
        recount();
        if (remaining == 0)
          return STATUS_REPAIRED;

        // the search is finite, so a run this long is a fault of the model
        steps++;
        if (steps > 20000) begin
          $sformat(violation, "site %0d allocation of region %0d does not end", site, region_number);
          return STATUS_UNREPAIRABLE;
        end
        free_rows = spare_rows - assigned_rows;
        free_columns = spare_columns - assigned_columns;

        // a dimension is out and a line of it can no longer be covered
        stuck = 0;
        for (int i = 0; i < LINES; i++) begin
          if (free_rows == 0 && row_count[i] > free_columns)
            stuck = 1;
          if (free_columns == 0 && column_count[i] > free_rows)
            stuck = 1;
        end
        if (stuck) begin
          if (!backtrack())
            return STATUS_UNREPAIRABLE;
          continue;
        end

        // highest count, lowest index, rows win a tie
        best_row = -1;
        best_column = -1;
        for (int i = 0; i < LINES; i++) begin
          if (free_rows > 0 && row_count[i] > 0 && (best_row < 0 || row_count[i] > row_count[best_row]))
            best_row = i;
          if (free_columns > 0 && column_count[i] > 0 && (best_column < 0 || column_count[i] > column_count[best_column]))
            best_column = i;
        end
        entry = new();
        entry.flipped = 0;
        if (best_row >= 0 && (best_column < 0 || row_count[best_row] >= column_count[best_column])) begin
          entry.column = 0;
          entry.lines.push_back(best_row);
        end
        else begin
          entry.column = 1;
          entry.lines.push_back(best_column);
        end
        assign_line(entry.column, entry.lines[0]);
        push_decision(entry);
      end
    endfunction

    function ra_packet close_region();
      ra_packet packet;
      int status;
      logic [15:0] header;
      packet = new();
      packet.site = site;
      packet.region = region_number;
      packet.range_flag = range_flag;
      packet.content_unchecked = 0;
      packet.cell_row = cell_row;
      packet.cell_column = cell_column;

      // bound on the remaining fails
      if (!aborted) begin
        recount();
        if (remaining > 2 * spare_rows * spare_columns)
          aborted = 1;
      end
      if (aborted)
        status = STATUS_ABORTED;
      else
        status = allocate();
      packet.status = status;
      regions_by_status[status]++;

      header = {site[1:0], status[1:0], range_flag, region_number[4:0], 6'd0};
      if (status == STATUS_REPAIRED) begin
        header[5:0] = 6'(must_line.size());
        foreach (decisions[i])
          header[5:0] = header[5:0] + 6'(decisions[i].lines.size());
      end
      packet.words.push_back(header);
      if (status == STATUS_REPAIRED) begin
        foreach (must_line[i])
          packet.words.push_back({1'b1, must_column[i], 4'd0, 10'(must_line[i])});
        foreach (decisions[i])
          foreach (decisions[i].lines[j])
            packet.words.push_back({1'b1, decisions[i].column, 4'd0, 10'(decisions[i].lines[j])});
      end
      if (packet.words.size() % 2 == 1)
        packet.words.push_back(16'd0);

      region_open = 0;
      region_number = (region_number + 1) % 32;
      return packet;
    endfunction

    // one record lane; returns the packet when the lane closes the region
    function ra_packet record(logic [31:0] word);
      if (!word[31] && !word[30])
        return null;
      if (!region_open)
        open_region();
      if (word[31])
        capture(int'(word[29:20]), int'(word[19:10]));
      if (word[30])
        return close_region();
      return null;
    endfunction
  endclass

  // Fail-stream stimulus: lane queues per site, merged into beats in stream order
  class ra_stimulus;
    logic [32:0] lanes [4][$];
    logic [128:0] beats[$];
    bit random_filler;

    function new();
      random_filler = 0;
    endfunction

    function int pick(int low, int high);
      return int'($urandom_range(high, low));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    function logic [31:0] filler();
      return random_filler ? $urandom() : 32'd0;
    endfunction

    // lane words

    function logic [31:0] record_word(int row, int column, bit last);
      logic [31:0] fill;
      fill = filler();
      return {1'b1, last, 10'(row), 10'(column), fill[9:0]};
    endfunction

    function logic [31:0] close_word();
      logic [31:0] fill;
      fill = filler();
      return {2'b01, fill[29:0]};
    endfunction

    function logic [31:0] empty_word();
      logic [31:0] fill;
      fill = filler();
      return {2'b00, fill[29:0]};
    endfunction

    function logic [31:0] geometry_word(int last_row, int last_column);
      logic [31:0] fill;
      fill = filler();
      return {4'd1, fill[27:20], 10'(last_row), 10'(last_column)};
    endfunction

    function logic [31:0] settings_word(int depth, int spare_rows, int spare_columns);
      logic [31:0] fill;
      fill = filler();
      return {4'd2, fill[27:15], 3'(depth), fill[11:10], 5'(spare_rows), 5'(spare_columns)};
    endfunction

    function logic [31:0] none_word();
      logic [31:0] fill;
      fill = filler();
      return {4'd0, fill[27:0]};
    endfunction

    // lane queues

    function void command(int site, logic [31:0] word);
      lanes[site].push_back({1'b1, word});
    endfunction

    function void settings(int site, int depth, int spare_rows, int spare_columns);
      command(site, settings_word(depth, spare_rows, spare_columns));
    endfunction

    function void lane(int site, logic [31:0] word);
      lanes[site].push_back({1'b0, word});
    endfunction

    function void record(int site, int row, int column, bit last);
      lane(site, record_word(row, column, last));
    endfunction

    function void close(int site);
      lane(site, close_word());
    endfunction

    function void region(int site, int rows[$], int columns[$], bit lone_last);
      foreach (rows[i])
        record(site, rows[i], columns[i], !lone_last && i == rows.size() - 1);
      if (lone_last || rows.size() == 0)
        close(site);
    endfunction

    function void gap(int site, int count);
      repeat (count)
        lane(site, empty_word());
    endfunction

    function bit empty();
      foreach (lanes[k])
        if (lanes[k].size() > 0)
          return 0;
      return 1;
    endfunction

    // a configuration beat wherever a site has a command next
    function void merge();
      bit any;
      bit configuration;
      logic [128:0] beat;
      forever begin
        any = 0;
        configuration = 0;
        for (int k = 0; k < 4; k++) begin
          if (lanes[k].size() > 0) begin
            any = 1;
            if (lanes[k][0][32])
              configuration = 1;
          end
        end
        if (!any)
          break;
        beat = '0;
        beat[128] = configuration;
        for (int k = 0; k < 4; k++) begin
          if (lanes[k].size() > 0 && lanes[k][0][32] == configuration)
            beat[32*k +: 32] = lanes[k].pop_front();
          else if (configuration)
            beat[32*k +: 32] = none_word();
          else
            beat[32*k +: 32] = empty_word();
        end
        beats.push_back(beat);
      end
    endfunction

    function void bist_start(logic [31:0] lane1, logic [31:0] lane2, logic [31:0] lane3);
      logic [31:0] fill;
      merge();
      fill = filler();
      beats.push_back({1'b1, lane3, lane2, lane1, 4'd3, fill[27:0]});
    endfunction

    function void flush();
      foreach (lanes[k])
        lanes[k].delete();
      beats.delete();
    endfunction

    // distinct cells in a window
    function void random_cells(int count, int row_base, int row_span, int column_base, int column_span,
                               ref int rows[$], ref int columns[$]);
      bit used[int];
      int row;
      int column;
      rows.delete();
      columns.delete();
      if (count > row_span * column_span)
        count = row_span * column_span;
      while (rows.size() < count) begin
        row = row_base + pick(0, row_span - 1);
        column = column_base + pick(0, column_span - 1);
        if (used.exists(row * 1024 + column))
          continue;
        used[row * 1024 + column] = 1;
        rows.push_back(row);
        columns.push_back(column);
      end
    endfunction

    function void random_region_in(int site, int count, int row_base, int row_span, int column_base,
                                   int column_span);
      int rows[$];
      int columns[$];
      random_cells(count, row_base, row_span, column_base, column_span, rows, columns);
      region(site, rows, columns, 0);
    endfunction

    // random settings, window, size and ending, sometimes a command or gap inside
    function void random_region(int site);
      int rows[$];
      int columns[$];
      int row_span;
      int column_span;
      int row_base;
      int column_base;
      int count;
      int split;
      int spare_rows;
      int spare_columns;
      int span;

      if (chance(30))
        command(site, chance(60) ? geometry_word(1023, 1023) : geometry_word(pick(0, 1023), pick(0, 1023)));
      if (chance(50)) begin
        case (pick(0, 3))
          0: settings(site, pick(0, 7), pick(0, 4), pick(0, 4));
          1: settings(site, pick(0, 7), pick(1, 3), pick(1, 3));
          2: settings(site, pick(0, 7), pick(0, 31), pick(0, 31));
          default: settings(site, 4, 16, 16);
        endcase
      end

      // a long list at full spares
      if (chance(3)) begin
        settings(site, 4, 16, 16);
        random_region_in(site, pick(200, 700), pick(0, 959), 64, pick(0, 959), 64);
        return;
      end

      // a dense window near the spare counts, where the allocator backtracks
      if (chance(50)) begin
        if (chance(50)) begin
          spare_rows = pick(1, 4);
          spare_columns = pick(1, 4);
          span = spare_rows + spare_columns + pick(1, 3);
          count = pick(spare_rows + spare_columns, 3 * (spare_rows + spare_columns));
        end
        else begin
          spare_rows = pick(2, 5);
          spare_columns = pick(2, 5);
          span = spare_rows + spare_columns + 2;
          count = pick(spare_rows + spare_columns, spare_rows * spare_columns + spare_rows + spare_columns);
        end
        settings(site, pick(0, 7), spare_rows, spare_columns);
        random_region_in(site, count, pick(0, 1023 - span), span, pick(0, 1023 - span), span);
        return;
      end
      if (chance(10))
        command(site, {4'(pick(4, 15)), 28'($urandom())});

      row_span = pick(1, 24);
      column_span = pick(1, 24);
      row_base = chance(20) ? pick(1000, 1023) - row_span + 1 : pick(0, 1023 - row_span);
      column_base = chance(20) ? pick(1000, 1023) - column_span + 1 : pick(0, 1023 - column_span);
      count = chance(10) ? 0 : pick(1, chance(20) ? 150 : 40);
      random_cells(count, row_base, row_span, column_base, column_span, rows, columns);

      if (rows.size() > 2 && chance(20)) begin
        split = pick(1, rows.size() - 1);
        for (int i = 0; i < split; i++)
          record(site, rows[i], columns[i], 0);
        if (chance(50))
          settings(site, pick(0, 4), pick(0, 16), pick(0, 16));
        else
          gap(site, pick(1, 3));
        rows = rows[split:$];
        columns = columns[split:$];
      end
      region(site, rows, columns, chance(20));
      if (chance(15))
        gap(site, pick(1, 8));
    endfunction

    // 16 rows and 16 columns of 16 fails each, none shared, in random order
    function void full_list(int site);
      int rows[$];
      int columns[$];
      int order[$];
      int row_list[$];
      int column_list[$];
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++) begin
          rows.push_back(100 + site + 3 * i);
          columns.push_back(200 + 16 * i + j);
          rows.push_back(700 + 16 * i + j);
          columns.push_back(600 + site + 5 * i);
        end
      for (int i = 0; i < rows.size(); i++)
        order.push_back(i);
      order.shuffle();
      foreach (order[i]) begin
        row_list.push_back(rows[order[i]]);
        column_list.push_back(columns[order[i]]);
      end
      region(site, row_list, column_list, 0);
    endfunction

    // review cases

    // same count word at a distance, lines driven to must-repair
    function void distance_case(int site, int distance);
      int hot[4];
      hot = '{40, 41, 552, 553};
      settings(site, 4, 4, 4);
      for (int i = 0; i < 5 * distance + 1; i++)
        record(site, hot[i % distance], 100 + i, 0);
      for (int i = 0; i < 5 * distance + 1; i++)
        record(site, 300 + i, hot[i % distance] + 20, 0);
      close(site);
    endfunction

    // counts 4, 3, 2, 1 on rows of two count words, interleaved at a distance
    function void count_order_case(int site, int distance);
      int hot[4];
      int left[4];
      int column;
      int slot;
      hot = '{40, 41, 552, 553};
      left = '{1, 2, 3, 4};
      column = 100;
      slot = 0;
      settings(site, 4, 16, 16);
      while (left[0] + left[1] + left[2] + left[3] > 0) begin
        if (left[slot % distance] > 0) begin
          left[slot % distance]--;
          record(site, hot[slot % distance], column, 0);
        end
        else begin
          for (int k = 0; k < 4; k++)
            if (left[k] > 0) begin
              left[k]--;
              record(site, hot[k], column, 0);
              break;
            end
        end
        column++;
        slot++;
      end
      close(site);
    endfunction

    function void walking_column(int site);
      settings(site, 4, 3, 3);
      for (int row = 0; row < 4; row++)
        record(site, row, 7 + site, row == 3);
      settings(site, 4, 16, 16);
      for (int row = 0; row < 4; row++)
        record(site, row, 7 + site, 0);
      record(site, 9, 500, 0);
      record(site, 0, 501, 1);
    endfunction

    function void single_and_sparse(int site);
      record(site, 5, 7, 1);
      for (int i = 0; i < 32; i++)
        record(site, 32 * i + (i * 7) % 32, 32 * ((i * 5 + site) % 32) + (i * 3) % 32, i == 31);
    endfunction

    // clean region, odd and even spare counts, next region right behind last
    function void clean_and_odd(int site);
      int rows[$];
      int columns[$];
      close(site);
      rows = '{10, 11};
      columns = '{20, 21};
      region(site, rows, columns, 0);
      rows = '{12};
      columns = '{30};
      region(site, rows, columns, 1);
      settings(site, 4, 2, 2);
      rows = '{1, 1, 2};
      columns = '{1, 2, 1};
      region(site, rows, columns, 0);
      settings(site, 4, 16, 16);
    endfunction

    // sites 0 to 2 clean and site 3 with one spare, in one beat
    function void clean_beside_one_spare(int site);
      if (site == 3)
        record(site, 5, 9, 1);
      else
        close(site);
    endfunction

    // 17 rows of two fails each on 34 columns
    function void seventeen_rows(int site);
      for (int i = 0; i < 17; i++) begin
        record(site, 200 + 2 * i, 300 + 2 * i, 0);
        record(site, 200 + 2 * i, 301 + 2 * i, i == 16);
      end
    endfunction

    // whole failing rows go must-repair, columns behind them
    function void must_repair_rows(int site);
      for (int row = 0; row < 16; row++)
        for (int j = 0; j < 17; j++)
          record(site, row + 16 * site, 200 + j, 0);
      for (int column = 100; column < 116; column++)
        for (int j = 0; j < 16; j++)
          record(site, 500 + j, column, column == 115 && j == 15);
    endfunction

    // row and column of one record both go must-repair, and records right behind
    function void row_and_column(int site);
      settings(site, 4, 2, 2);
      record(site, 50, 61, 0);
      record(site, 50, 62, 0);
      record(site, 51, 60, 0);
      record(site, 52, 60, 0);
      record(site, 50, 60, 0);
      record(site, 50, 63, 0);
      record(site, 53, 60, 0);
      record(site, 54, 64, 1);
      settings(site, 4, 16, 16);
    endfunction

    // a column count that holds a fail of a must-repair row, so column 50 goes ahead of column 30
    function void count_across_must_repair(int site);
      settings(site, 4, 2, 2);
      record(site, 5, 10, 0);
      record(site, 5, 11, 0);
      record(site, 5, 50, 0);
      record(site, 20, 50, 0);
      record(site, 21, 50, 0);
      record(site, 40, 30, 0);
      record(site, 41, 30, 1);
      settings(site, 4, 16, 16);
    endfunction

    // exactly 2RC remaining fails, and one past
    function void bound_2rc(int site);
      settings(site, 4, 2, 3);
      for (int i = 0; i < 12; i++)
        record(site, 10 + i / 3, 10 + i % 6, 0);
      close(site);
      for (int i = 0; i < 12; i++)
        record(site, 10 + i / 3, 10 + i % 6, 0);
      record(site, 15, 16, 1);
      settings(site, 4, 16, 16);
    endfunction

    // stuck cells reported again and again
    function void repeats(int site);
      for (int count = 0; count < 6; count++) begin
        record(site, 70, 80, 0);
        record(site, 70, 90 + site, 0);
        record(site, 75, 85, 0);
      end
      record(site, 71, 80, 1);
      settings(site, 4, 1, 2);
      for (int count = 0; count < 3; count++)
        for (int i = 0; i < 4; i++)
          record(site, 30 + i, 40 + (i % 2), 0);
      close(site);
      for (int count = 0; count < 3; count++) begin
        record(site, 100, 100, 0);
        record(site, 100, 101, 0);
        record(site, 101, 100, 0);
      end
      close(site);
      settings(site, 4, 16, 16);
    endfunction

    // greedy order fails, depth 4 flips back to the first row and less depth gives up
    function void backtrack_case(int site, int depth);
      int rows[$];
      int columns[$];
      settings(site, depth, 2, 3);
      rows = '{0, 0, 0, 1, 2, 3, 4, 4, 5, 5};
      columns = '{0, 1, 2, 0, 1, 2, 5, 6, 7, 8};
      region(site, rows, columns, 0);
      settings(site, 4, 16, 16);
    endfunction

    // the example of the interface specification
    function void example(int site);
      int rows[$];
      int columns[$];
      settings(site, 4, 2, 2);
      rows = '{0, 0, 1};
      columns = '{0, 1, 0};
      region(site, rows, columns, 0);
      settings(site, 4, 16, 16);
    endfunction

    // 16 must-repair lines of one dimension, then a record on every line one bit away from one of them. The
    // neighbor records of bit b sit on crossing line 100 + b (16 each), and crossing line 99 holds 15 others,
    // so a neighbor record dropped by a false table hit moves its crossing line behind line 99. The complement
    // variant flips every bit of the assigned lines, so each table bit is tried at 0 and at 1.
    function void must_repair_neighbors(int site, bit column, bit complement);
      int lines[16];
      int value;
      int count;
      value = 163;
      count = 0;
      while (count < 16) begin
        value = (value * 5 + 311) % 1024;
        if ($countones(value) % 2 == 0) begin
          lines[count] = complement ? 1023 - value : value;
          count++;
        end
      end
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 17; j++)
          line_record(site, column, lines[i], 300 + 17 * i + j);
      for (int b = 0; b < 10; b++)
        for (int i = 0; i < 16; i++)
          line_record(site, column, lines[i] ^ (1 << b), 100 + b);
      // Lines of even parity are never one bit apart. Line 99 takes lines of odd parity, which are never assigned.
      count = 0;
      value = 0;
      while (count < 15) begin
        value++;
        if ($countones(value) % 2 == 1) begin
          line_record(site, column, value, 99);
          count++;
        end
      end
      close(site);
    endfunction

    // a record given by its line and crossing line
    function void line_record(int site, bit column, int line, int crossing);
      if (column)
        record(site, crossing, line, 0);
      else
        record(site, line, crossing, 0);
    endfunction

    // 16 lines of one dimension with 3 fails and 16 of the other with 2, so positions 16 to 31 of the signature
    // take the second dimension
    function void assignment_order(int site, bit columns_first);
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 3; j++)
          line_record(site, columns_first, 400 + i, 500 + 3 * i + j);
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 2; j++)
          line_record(site, !columns_first, 600 + i, 700 + 2 * i + j);
      close(site);
    endfunction

    // Columns run out while column 3 still holds more fails than the free rows, so the allocator backtracks
    // instead of taking a row, and the same with the dimensions swapped
    function void backtrack_when_out(int site);
      int rows[$];
      int columns[$];
      settings(site, 3, 3, 2);
      rows = '{2, 1, 2, 1, 5, 0, 3, 4, 4, 3};
      columns = '{5, 4, 4, 1, 5, 3, 3, 4, 3, 5};
      region(site, rows, columns, 0);
      settings(site, 3, 2, 3);
      region(site, columns, rows, 0);
      settings(site, 4, 16, 16);
    endfunction

    // Fifteen must-repair columns leave one spare column. Column 5 beats rows 1 to 16, then column 6 no longer
    // fits the free rows, and the flip of column 5 assigns rows 1 to 16. Their 240 entries head the list, so the
    // allocator's entry queue fills while the flip's line operations hold its pops.
    function void flip_fills_queue(int site);
      for (int i = 0; i < 16; i++) begin
        record(site, 1 + i, 5, 0);
        for (int j = 0; j < 14; j++)
          record(site, 1 + i, 100 + 14 * i + j, 0);
      end
      for (int i = 0; i < 16; i++)
        record(site, 40 + i, 6, 0);
      for (int i = 0; i < 15; i++)
        for (int j = 0; j < 17; j++)
          record(site, 600 + 17 * i + j, 900 + i, 0);
      close(site);
    endfunction

    // One row and one column at each count from 1 to 16, each in its own map group. Over regions 0 to 7 of the
    // four sites every level of both maps is found in every group. The fails of those lines lie on lines of
    // count 1 at other offsets in their groups.
    function void level_ladder(int site, int step);
      int group;
      int crossing;
      crossing = 0;
      for (int count = 1; count <= 16; count++) begin
        group = (count - 1 + 4 * step + site) % 32;
        for (int i = 0; i < count; i++) begin
          record(site, 32 * group, 32 * (crossing % 32) + crossing / 32, 0);
          record(site, 32 * (crossing % 32) + 1 + crossing / 32, 32 * ((group + 16) % 32) + 31, 0);
          crossing++;
        end
      end
      close(site);
    endfunction

    // error cases

    // 544 entries on must-repair lines plus extra ones
    function void long_list(int site, int extra);
      for (int row = 0; row < 16; row++)
        for (int j = 0; j < 17; j++)
          record(site, row, 600 + j, 0);
      for (int column = 700; column < 716; column++)
        for (int j = 0; j < 17; j++)
          record(site, 900 + j, column, 0);
      for (int i = 0; i < extra; i++)
        record(site, 300 + i % 50, 300 + i % 53, 0);
      close(site);
    endfunction

    function void past_bound(int site);
      for (int i = 0; i < 513; i++)
        record(site, 100 + i % 40, 400 + i % 41, i == 512);
    endfunction

    // must-repair with no spare left, in each dimension, and with none at all
    function void no_spare(int site);
      settings(site, 4, 1, 2);
      for (int i = 0; i < 3; i++)
        record(site, 10, 20 + i, 0);
      for (int i = 0; i < 3; i++)
        record(site, 11, 30 + i, 0);
      record(site, 12, 40, 1);
      settings(site, 4, 2, 1);
      for (int i = 0; i < 3; i++)
        record(site, 20 + i, 10, 0);
      for (int i = 0; i < 3; i++)
        record(site, 30 + i, 11, 0);
      close(site);
      settings(site, 4, 0, 3);
      record(site, 5, 5, 1);
      settings(site, 4, 0, 0);
      record(site, 5, 5, 1);
      settings(site, 4, 16, 16);
    endfunction

    // out of the geometry, also in an aborted region
    function void out_of_range(int site);
      int rows[$];
      int columns[$];
      command(site, geometry_word(99, 199));
      rows = '{5, 100, 6, 50};
      columns = '{5, 7, 200, 199};
      region(site, rows, columns, 0);
      settings(site, 4, 0, 0);
      rows = '{1, 150};
      columns = '{1, 1};
      region(site, rows, columns, 0);
      command(site, geometry_word(1023, 1023));
      settings(site, 4, 16, 16);
    endfunction

    // commands in mid-region apply from the next one
    function void mid_region_commands(int site);
      int rows[$];
      int columns[$];
      record(site, 3, 4, 0);
      settings(site, 0, 1, 1);
      command(site, geometry_word(9, 9));
      record(site, 3, 5, 0);
      record(site, 400, 5, 0);
      record(site, 401, 6, 1);
      rows = '{3, 3, 4, 9};
      columns = '{4, 5, 4, 10};
      region(site, rows, columns, 0);
      command(site, geometry_word(1023, 1023));
      settings(site, 4, 16, 16);
    endfunction

    // spare counts above the maximum, and reserved opcodes that would change the region if taken
    function void clamps_and_reserved(int site);
      for (int count = 16; count <= 17; count++) begin
        settings(site, 7, 31, 0);
        for (int i = 0; i < count; i++)
          record(site, 10 + i, 20 + i, 0);
        close(site);
        settings(site, 5, 0, 20);
        for (int i = 0; i < count; i++)
          record(site, 10 + i, 20 + i, 0);
        close(site);
      end
      settings(site, 4, 16, 16);
      command(site, {4'(4 + site), 28'h1234567});
      command(site, {4'd15, 28'h0fffff3});
      for (int i = 0; i < 10; i++)
        record(site, 60, 100 + i, 0);
      for (int i = 0; i < 12; i++)
        record(site, 100 + i, 500, 0);
      record(site, 5, 1020, 1);
    endfunction

    function void depth_case(int site, int depth);
      int rows[$];
      int columns[$];
      settings(site, depth, 2, 2);
      rows = '{0, 0, 1, 1, 2, 2};
      columns = '{0, 1, 1, 2, 2, 0};
      region(site, rows, columns, 0);
      settings(site, depth, 2, 3);
      rows = '{0, 0, 0, 1, 2, 3, 3};
      columns = '{0, 1, 2, 0, 0, 5, 6};
      region(site, rows, columns, 0);
      settings(site, depth, 3, 3);
      random_region_in(site, 14, 0, 6, 0, 6);
      settings(site, depth, 2, 2);
      random_region_in(site, 9, 0, 5, 0, 5);
    endfunction

    // settings away from the defaults, which a reset must restore
    function void away_from_defaults(int site);
      command(site, geometry_word(499, 499));
      settings(site, 1, 2, 2);
    endfunction

    // a region that shows the defaults, then a small one
    function void after_reset(int site);
      int rows[$];
      int columns[$];
      rows = '{700, 700, 700, 3};
      columns = '{1, 2, 3, 900};
      region(site, rows, columns, 0);
      random_region_in(site, 10, 0, 5, 0, 5);
    endfunction

    // 32 cells, so a packet of 17 result words
    function void long_packet(int site);
      for (int i = 0; i < 32; i++)
        record(site, 32 * i + site, 32 * ((i * 5) % 32) + 1, i == 31);
    endfunction
  endclass

endpackage
