// Zone summary SRAM model

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     word;

  // planted stuck-at fault for the BIST negative test
  reg [8*1024-1:0] instance_path;
  reg [8*1024-1:0] fault_target;
  reg              fault_on;
  integer          fault_word;
  reg [7:0]        fault_address;
  integer          fault_bit;
  integer          fault_value;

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

  // Check each comma-separated item of the target against the path. Items
  // are read from the last character, so their names come last first too.
  task match_target;
    output matched;
    integer position;
    integer length;
    reg [7:0] character;
    begin
      matched = 1'b0;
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
          if (character != ".") begin
            if (item_matches(item_names)) begin
              matched = 1'b1;
            end
            item_names = 0;
            item_name[0] = 0;
          end
        end else if (length < 64 && item_names < 32) begin
          item_name[item_names][8*length +: 8] = character;
          length = length + 1;
        end
      end
    end
  endtask

  // Read the fault plusargs. +fault_macro holds one or more paths,
  // separated by commas, and an instance takes the fault when its own path
  // holds the names of one of them in a row, so u_zone names both summary
  // memories. A bit past the end of the word wraps, so that one +fault_bit
  // serves memories of every width. Each range check follows the read of
  // its plusarg, since the variables start from any value.
  initial begin
    fault_on = 1'b0;
    instance_path = 0;
    fault_target = 0;
    if ($value$plusargs("fault_macro=%s", fault_target)) begin
      $sformat(instance_path, "%m");
      split_path;
      match_target(fault_on);
    end
    if (!$value$plusargs("fault_word=%d", fault_word)) begin
      fault_word = 0;
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    if (fault_word < 0 || fault_word >= 256) begin
      fault_on = 1'b0;
    end
    if (fault_bit < 0) begin
      fault_on = 1'b0;
    end
    fault_bit = fault_bit % 128;
    fault_address = fault_word[7:0];
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end

  // Write replaces the word. An unknown write enable or address spoils
  // every word, and ce_in low keeps the output.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_address) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
