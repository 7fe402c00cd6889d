module rsq_heap_level #(
  parameter int LEVEL = 0,
  parameter int LEVELS = 7,
  parameter int ENTRIES = 127,
  localparam int WIDTH = 2 ** LEVEL,
  localparam int INDEX_BITS = (LEVEL > 0) ? LEVEL : 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         op_insert,
  input  logic                         op_extract,
  input  logic [INDEX_BITS-1:0]        op_node,
  input  logic [15:0]                  op_key,
  input  logic [6:0]                   op_pointer,

  input  logic [2*WIDTH-1:0]           child_valid,
  input  logic [2*WIDTH-1:0][15:0]     child_key,
  input  logic [2*WIDTH-1:0][6:0]      child_pointer,

  output logic [WIDTH-1:0]             node_valid,
  output logic [WIDTH-1:0][15:0]       node_key,
  output logic [WIDTH-1:0][6:0]        node_pointer,

  output logic                         next_insert,
  output logic                         next_extract,
  output logic [LEVEL:0]               next_node,
  output logic [15:0]                  next_key,
  output logic [6:0]                   next_pointer
);

  localparam bit LAST = (LEVEL == LEVELS - 1);
  localparam int FIRST = WIDTH - 1;
  localparam int COUNT_BITS = LAST ? 1 : LEVELS - 1 - LEVEL;

  // entries that fit below a node, counting only nodes that exist
  function automatic int subtree_size(int level, int index);
    int total;
    total = 0;
    for (int depth = level; depth < LEVELS; depth++) begin
      int span;
      int present;
      span = 1 << (depth - level);
      present = ENTRIES - ((1 << depth) - 1) - index * span;
      if (present > span)
        present = span;
      if (present > 0)
        total += present;
    end
    return total;
  endfunction

  // a before b in serial order
  function automatic logic precedes(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  logic level_clk;
  logic [WIDTH-1:0][COUNT_BITS-1:0] free_left;

  // the level gate also opens in reset, so that the synchronous clear reaches the nodes
  rsq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (op_insert | op_extract | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // selected node
  logic                  this_valid;
  logic [15:0]           this_key;
  logic [6:0]            this_pointer;
  logic [COUNT_BITS-1:0] this_free_left;

  if (LEVEL == 0) begin : g_root_node
    assign this_valid = node_valid[0];
    assign this_key = node_key[0];
    assign this_pointer = node_pointer[0];
    assign this_free_left = free_left[0];
  end else begin : g_node_select
    assign this_valid = node_valid[op_node];
    assign this_key = node_key[op_node];
    assign this_pointer = node_pointer[op_node];
    assign this_free_left = free_left[op_node];
  end

  // children of the selected node
  logic [LEVEL:0] left_child;
  logic [LEVEL:0] right_child;

  if (LEVEL == 0) begin : g_root_children
    assign left_child = 1'b0;
    assign right_child = 1'b1;
  end else begin : g_children
    assign left_child = {op_node, 1'b0};
    assign right_child = {op_node, 1'b1};
  end

  // insertion
  logic insert_keep_new;
  logic insert_pass;
  logic insert_right;

  assign insert_keep_new = ~this_valid | precedes(op_key, this_key);
  assign insert_pass = op_insert & this_valid;
  // only the left subtree keeps a free count, because an insertion reaches a node
  // only when its subtree has room, so a full left subtree means room on the right
  assign insert_right = (this_free_left == '0);

  // extraction
  logic                  extract_any;
  logic                  extract_right;
  logic                  from_insert;
  logic [15:0]           extract_key;
  logic [6:0]            extract_pointer;

  if (LAST) begin : g_leaf
    assign extract_any = 1'b0;
    assign extract_right = 1'b0;
    assign from_insert = 1'b0;
    assign extract_key = '0;
    assign extract_pointer = '0;
  end else begin : g_inner
    logic        left_valid;
    logic        right_valid;
    logic [15:0] left_key;
    logic [15:0] right_key;
    logic [6:0]  left_pointer;
    logic [6:0]  right_pointer;

    assign left_valid = child_valid[left_child];
    assign right_valid = child_valid[right_child];
    assign left_key = child_key[left_child];
    assign right_key = child_key[right_child];
    assign left_pointer = child_pointer[left_child];
    assign right_pointer = child_pointer[right_child];

    // insertion one level ahead, writing one of these children now
    logic forward;
    logic forward_right;

    if (LEVEL == 0) begin : g_root
      assign forward = next_insert;
    end else begin : g_below
      assign forward = next_insert & (next_node[LEVEL:1] == op_node);
    end
    assign forward_right = next_node[0];

    // the four comparisons run side by side, never chained
    logic insert_before_left;
    logic insert_before_right;
    logic right_before_insert;
    logic right_before_left;

    assign insert_before_left = precedes(next_key, left_key);
    assign insert_before_right = precedes(next_key, right_key);
    assign right_before_insert = precedes(right_key, next_key);
    assign right_before_left = precedes(right_key, left_key);

    // the insertion replaces a child exactly when it would keep its own key there
    logic fill_left;
    logic fill_right;
    logic left_present;
    logic right_present;
    logic right_first;

    assign fill_left = forward & ~forward_right & (~left_valid | insert_before_left);
    assign fill_right = forward & forward_right & (~right_valid | insert_before_right);
    assign left_present = left_valid | (forward & ~forward_right);
    assign right_present = right_valid | (forward & forward_right);

    always_comb begin
      if (fill_left)
        right_first = right_valid & right_before_insert;
      else if (fill_right)
        right_first = ~left_valid | insert_before_left;
      else
        right_first = right_valid & (~left_valid | right_before_left);
    end

    assign extract_any = left_present | right_present;
    assign extract_right = right_present & (~left_present | right_first);
    assign from_insert = extract_right ? fill_right : fill_left;

    always_comb begin
      if (from_insert) begin
        extract_key = next_key;
        extract_pointer = next_pointer;
      end else if (extract_right) begin
        extract_key = right_key;
        extract_pointer = right_pointer;
      end else begin
        extract_key = left_key;
        extract_pointer = left_pointer;
      end
    end
  end

  // counts one up and one down, ready before the late selects
  logic [COUNT_BITS-1:0] free_left_up;
  logic [COUNT_BITS-1:0] free_left_down;

  assign free_left_up = this_free_left + 1'b1;
  assign free_left_down = this_free_left - 1'b1;

  // value written to the selected node
  logic                  write_valid;
  logic [15:0]           write_key;
  logic [6:0]            write_pointer;
  logic [COUNT_BITS-1:0] write_free_left;

  always_comb begin
    write_free_left = this_free_left;
    if (op_insert) begin
      write_valid = 1'b1;
      write_key = insert_keep_new ? op_key : this_key;
      write_pointer = insert_keep_new ? op_pointer : this_pointer;
      if (this_valid & ~insert_right)
        write_free_left = free_left_down;
    end else begin
      write_valid = extract_any;
      write_key = extract_key;
      write_pointer = extract_pointer;
      if (extract_any & ~extract_right)
        write_free_left = free_left_up;
    end
  end

  // node registers
  for (genvar index = 0; index < WIDTH; index++) begin : g_node
    if (FIRST + index < ENTRIES) begin : g_present
      logic write;

      assign write = (op_insert | op_extract) & (op_node == index);

      always_ff @(posedge level_clk) begin
        if (!rst_n)
          node_valid[index] <= 1'b0;
        else if (write)
          node_valid[index] <= write_valid;
      end

      always_ff @(posedge level_clk) begin
        if (write) begin
          node_key[index] <= write_key;
          node_pointer[index] <= write_pointer;
        end
      end

      if (!LAST && subtree_size(LEVEL + 1, 2 * index) > 0) begin : g_left_count
        always_ff @(posedge level_clk) begin
          if (!rst_n)
            free_left[index] <= COUNT_BITS'(subtree_size(LEVEL + 1, 2 * index));
          else if (write)
            free_left[index] <= write_free_left;
        end
      end else begin : g_left_none
        assign free_left[index] = '0;
      end
    end else begin : g_absent
      assign node_valid[index] = 1'b0;
      assign node_key[index] = '0;
      assign node_pointer[index] = '0;
      assign free_left[index] = '0;
    end
  end

  // operation for the next level
  if (LAST) begin : g_no_next
    assign next_insert = 1'b0;
    assign next_extract = 1'b0;
    assign next_node = '0;
    assign next_key = '0;
    assign next_pointer = '0;
  end else begin : g_next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_insert <= 1'b0;
        next_extract <= 1'b0;
      end else begin
        next_insert <= insert_pass;
        next_extract <= op_extract & extract_any;
      end
    end

    always_ff @(posedge level_clk) begin
      if (op_insert) begin
        next_node <= insert_right ? right_child : left_child;
        next_key <= insert_keep_new ? this_key : op_key;
        next_pointer <= insert_keep_new ? this_pointer : op_pointer;
      end else begin
        next_node <= extract_right ? right_child : left_child;
      end
    end
  end

  // checks
  // The next level reads the key only in the cycle after an insertion, so it must hold at every other edge.
  logic checks_on = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  next_key_held: assert property (@(posedge clk) disable iff (!checks_on) !op_insert |=> next_key === $past(next_key));

endmodule
