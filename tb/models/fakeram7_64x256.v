// Page buffer SRAM model

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];
  integer     word;

  // planted stuck-at fault for the BIST negative test
  reg [8*1024-1:0] instance_path;
  reg [8*1024-1:0] fault_target;
  reg              fault_on;
  integer          fault_word;
  reg [5:0]        fault_address;
  integer          fault_bit;
  integer          fault_value;
  reg [8*1024-1:0] fault_list;
  integer          fault_item;

  // Strings are right aligned in their vectors, so character 0 is the
  // last one, and a name split from a path keeps its last character at 0.
  reg [8*64-1:0] path_name [0:31];
  integer        path_names;
  reg [8*64-1:0] item_name [0:31];
  integer        item_names;

  // length of a right-aligned string
  function integer text_length;
    input [8*64-1:0] text;
    integer length;
    begin
      length = 0;
      while (length < 64 && text[8*length +: 8] != 8'd0) begin
        length = length + 1;
      end
      text_length = length;
    end
  endfunction

  // A path name matches a target name when it is the same, or when it
  // ends in an underscore and the target name. Netlist flatteners prefix
  // instance names so, and u_u_zone then stands for u_zone.
  function name_matches;
    input [8*64-1:0] name;
    input [8*64-1:0] target;
    integer name_length;
    integer target_length;
    integer index;
    reg     same;
    begin
      name_length = text_length(name);
      target_length = text_length(target);
      same = (target_length > 0) && (name_length >= target_length);
      for (index = 0; index < target_length; index = index + 1) begin
        if (name[8*index +: 8] != target[8*index +: 8]) begin
          same = 1'b0;
        end
      end
      if (name_length > target_length && name[8*target_length +: 8] != "_") begin
        same = 1'b0;
      end
      name_matches = same;
    end
  endfunction

  // split the instance path into its names, last name first
  task split_path;
    integer position;
    integer length;
    reg [7:0] character;
    begin
      path_names = 0;
      length = 0;
      path_name[0] = 0;
      for (position = 0; position < 1024; position = position + 1) begin
        character = instance_path[8*position +: 8];
        if (character == "." || character == 8'd0) begin
          if (length > 0 && path_names < 32) begin
            path_names = path_names + 1;
            if (path_names < 32) begin
              path_name[path_names] = 0;
            end
          end
          length = 0;
        end else if (character != "\\" && character != " " && length < 64 && path_names < 32) begin
          path_name[path_names][8*length +: 8] = character;
          length = length + 1;
        end
      end
    end
  endtask

  // the item's first names against consecutive names of the path
  function item_matches;
    input integer names;
    integer start;
    integer index;
    reg     found;
    reg     same;
    begin
      found = 1'b0;
      for (start = 0; start + names <= path_names; start = start + 1) begin
        same = (names > 0);
        for (index = 0; index < names; index = index + 1) begin
          if (!name_matches(path_name[start + index], item_name[index])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = 1'b1;
        end
      end
      item_matches = found;
    end
  endfunction

  // Check each comma-separated item of the target against the path, and
  // give the place of the first item that matches. Items are read from the
  // last character, so their names come last first too.
  task match_target;
    output matched;
    output integer matched_item;
    integer position;
    integer length;
    integer items;
    integer matched_from_end;
    reg [7:0] character;
    begin
      matched = 1'b0;
      items = 0;
      matched_from_end = 0;
      item_names = 0;
      length = 0;
      item_name[0] = 0;
      for (position = 0; position <= 1024; position = position + 1) begin
        character = (position < 1024) ? fault_target[8*position +: 8] : 8'd0;
        if (character == "." || character == "," || character == 8'd0) begin
          if (length > 0 && item_names < 32) begin
            item_names = item_names + 1;
            if (item_names < 32) begin
              item_name[item_names] = 0;
            end
          end
          length = 0;
          if (character != "." && item_names > 0) begin
            if (item_matches(item_names)) begin
              matched = 1'b1;
              matched_from_end = items;
            end
            items = items + 1;
            item_names = 0;
            item_name[0] = 0;
          end
        end else if (length < 64 && item_names < 32) begin
          item_name[item_names][8*length +: 8] = character;
          length = length + 1;
        end
      end
      matched_item = items - 1 - matched_from_end;
    end
  endtask

  // Take entry number entry of the comma-separated +fault_words list, read
  // from its first character. A list without that entry leaves the word.
  task pick_word;
    input integer entry;
    inout integer picked;
    integer position;
    integer entries;
    integer value;
    reg     digits;
    reg [7:0] character;
    begin
      entries = 0;
      value = 0;
      digits = 1'b0;
      for (position = 1023; position >= -1; position = position - 1) begin
        character = (position >= 0) ? fault_list[8*position +: 8] : ",";
        if (character >= "0" && character <= "9") begin
          value = 10 * value + {24'd0, character} - 48;
          digits = 1'b1;
        end else if (character == "," && digits) begin
          if (entries == entry) begin
            picked = value;
          end
          entries = entries + 1;
          value = 0;
          digits = 1'b0;
        end
      end
    end
  endtask

  // Read the fault plusargs. +fault_macro holds one or more paths,
  // separated by commas, and an instance takes the fault when its own path
  // holds the names of one of them in a row, so u_zone names both summary
  // memories. +fault_words may give each path of +fault_macro its own word,
  // in the same order, in place of +fault_word. A bit past the end of the
  // word wraps, so that one +fault_bit serves memories of every width. Each
  // range check follows the read of its plusarg, since the variables start
  // from any value.
  initial begin
    fault_on = 1'b0;
    fault_item = 0;
    instance_path = 0;
    fault_target = 0;
    fault_list = 0;
    if ($value$plusargs("fault_macro=%s", fault_target)) begin
      $sformat(instance_path, "%m");
      split_path;
      match_target(fault_on, fault_item);
    end
    if (!$value$plusargs("fault_word=%d", fault_word)) begin
      fault_word = 0;
    end
    if ($value$plusargs("fault_words=%s", fault_list)) begin
      pick_word(fault_item, fault_word);
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    if (fault_word < 0 || fault_word >= 64) begin
      fault_on = 1'b0;
    end
    if (fault_bit < 0) begin
      fault_on = 1'b0;
    end
    fault_bit = fault_bit % 256;
    fault_address = fault_word[5:0];
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end

  // Operations per word, for the final-netlist BIST check. With +bist_count
  // each word keeps its last ten operations, coded by kind and by the word
  // read or written, and counts the times they formed the March C-
  // sequence w0 r0 w1 r1 w0 r0 w1 r1 w0 r0. A word read is taken from the
  // array, before any planted fault.
  localparam [2:0] READ_ZEROS = 3'd1;
  localparam [2:0] READ_ONES = 3'd2;
  localparam [2:0] WRITE_ZEROS = 3'd3;
  localparam [2:0] WRITE_ONES = 3'd4;
  localparam [2:0] READ_OTHER = 3'd5;
  localparam [2:0] WRITE_OTHER = 3'd6;
  localparam [29:0] MARCH_C = {WRITE_ZEROS, READ_ZEROS, WRITE_ONES, READ_ONES, WRITE_ZEROS,
                               READ_ZEROS, WRITE_ONES, READ_ONES, WRITE_ZEROS, READ_ZEROS};

  integer  entry;
  reg      count_on;
  reg [29:0] history [0:63];
  integer  reads [0:63];
  integer  writes [0:63];
  integer  marches [0:63];
  realtime zeros_written [0:63][0:2];
  realtime march_start;
  realtime march_end;

  initial begin
    count_on = $test$plusargs("bist_count");
    march_start = 0;
    march_end = 0;
    for (entry = 0; entry < 64; entry = entry + 1) begin
      history[entry] = 0;
      reads[entry] = 0;
      writes[entry] = 0;
      marches[entry] = 0;
    end
  end

  function [2:0] word_code;
    input [255:0] data;
    input         write;
    begin
      if (data === {256{1'b0}}) begin
        word_code = write ? WRITE_ZEROS : READ_ZEROS;
      end else if (data === {256{1'b1}}) begin
        word_code = write ? WRITE_ONES : READ_ONES;
      end else begin
        word_code = write ? WRITE_OTHER : READ_OTHER;
      end
    end
  endfunction

  // Record one operation. A March C- sequence starts at the third write of
  // zeros before its end.
  task count_operation;
    input [5:0] address;
    input [2:0] code;
    begin
      history[address] = {history[address][26:0], code};
      if (code == WRITE_ZEROS || code == WRITE_ONES || code == WRITE_OTHER) begin
        writes[address] = writes[address] + 1;
      end else begin
        reads[address] = reads[address] + 1;
      end
      if (code == WRITE_ZEROS) begin
        zeros_written[address][2] = zeros_written[address][1];
        zeros_written[address][1] = zeros_written[address][0];
        zeros_written[address][0] = $realtime;
      end
      if (history[address] == MARCH_C) begin
        if (march_end == 0 || zeros_written[address][2] < march_start) begin
          march_start = zeros_written[address][2];
        end
        march_end = $realtime;
        marches[address] = marches[address] + 1;
      end
    end
  endtask

  function [8*2-1:0] code_name;
    input [2:0] code;
    begin
      case (code)
        READ_ZEROS: code_name = "r0";
        READ_ONES: code_name = "r1";
        WRITE_ZEROS: code_name = "w0";
        WRITE_ONES: code_name = "w1";
        READ_OTHER: code_name = "rx";
        WRITE_OTHER: code_name = "wx";
        default: code_name = "--";
      endcase
    end
  endfunction

  // Report the counts at the end of the run, and the first word that
  // missed the sequence with its last operations, oldest first.
  integer complete;
  integer missed;
  integer fewest_reads;
  integer most_reads;
  integer fewest_writes;
  integer most_writes;
  integer operation;

  final begin
    if (count_on) begin
      complete = 0;
      missed = -1;
      fewest_reads = reads[0];
      most_reads = reads[0];
      fewest_writes = writes[0];
      most_writes = writes[0];
      for (entry = 0; entry < 64; entry = entry + 1) begin
        if (marches[entry] > 0) begin
          complete = complete + 1;
        end else if (missed < 0) begin
          missed = entry;
        end
        if (reads[entry] < fewest_reads) begin
          fewest_reads = reads[entry];
        end
        if (reads[entry] > most_reads) begin
          most_reads = reads[entry];
        end
        if (writes[entry] < fewest_writes) begin
          fewest_writes = writes[entry];
        end
        if (writes[entry] > most_writes) begin
          most_writes = writes[entry];
        end
      end
      $display("bist count: %m: %0d of %0d words ran March C-, reads %0d to %0d and writes %0d to %0d a word, from %0.1f to %0.1f ns",
               complete, 64, fewest_reads, most_reads, fewest_writes, most_writes, march_start, march_end);
      if (missed >= 0) begin
        $write("bist count: %m: word %0d missed it, last operations", missed);
        for (operation = 9; operation >= 0; operation = operation - 1) begin
          $write(" %s", code_name(history[missed][3*operation +: 3]));
        end
        $write("\n");
      end
    end
  end

  // Unknown clock and commands. With +known_from_ns, from that time on an
  // unknown clock, or at a rising edge an unknown enable, or an unknown
  // write enable or address under the enable, fails the run. The testbench
  // gives the end of its resets there.
  realtime known_from;
  reg      known_on;
  integer  unknowns;

  initial begin
    unknowns = 0;
    known_on = $value$plusargs("known_from_ns=%f", known_from);
  end

  task count_unknown;
    begin
      unknowns = unknowns + 1;
    end
  endtask

  always @(clk) begin
    if (known_on && $realtime >= known_from && clk !== 1'b0 && clk !== 1'b1) begin
      count_unknown;
      if (unknowns <= 4) begin
        $error("%m: clock unknown at %0.3f ns", $realtime);
      end
    end
  end

  always @(posedge clk) begin
    if (known_on && $realtime >= known_from && ((ce_in !== 1'b0 && ce_in !== 1'b1) || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx))) begin
      count_unknown;
      if (unknowns <= 4) begin
        $error("%m: command unknown at %0.3f ns: ce_in %b we_in %b addr_in %b", $realtime, ce_in, we_in, addr_in);
      end
    end
  end

  // Write replaces the word. An unknown write enable or address spoils
  // every word, and ce_in low keeps the output.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
        if (count_on) begin
          count_operation(addr_in, word_code(wd_in, 1'b1));
        end
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 64; word = word + 1) begin
          mem[word] <= {256{1'bx}};
        end
      end
      if (count_on && we_in === 1'b0 && ^addr_in !== 1'bx) begin
        count_operation(addr_in, word_code(mem[addr_in], 1'b0));
      end
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_address) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
