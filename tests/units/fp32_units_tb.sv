// FP32 multiplier and adder testbench
`timescale 1ns / 1ps

module fp32_units_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        mul_busy;
  logic        mul_valid;
  logic [31:0] mul_result;
  logic        add_valid;
  logic [31:0] add_result;

  always #0.588 clk = !clk;

  fp32_mul u_mul (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .busy      (mul_busy),
    .out_valid (mul_valid),
    .product   (mul_result)
  );

  fp32_add u_add (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (add_valid),
    .sum       (add_result)
  );

  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] expected_mul [$];
  logic [31:0] expected_add [$];
  logic [31:0] pending_a [$];
  logic [31:0] pending_b [$];
  logic [31:0] pending_mul [$];
  logic [31:0] pending_add [$];
  logic [31:0] pending_add_a [$];
  logic [31:0] pending_add_b [$];
  int          passed = 0;
  int          failed = 0;
  int          checked = 0;
  int          bubble_percent = 20;

  // Compare each result with the reference in issue order
  always @(posedge clk) begin
    if (!reset && mul_valid) begin
      if (pending_mul.size() == 0) begin
        $display("FAIL multiplier result without an operand");
        failed++;
      end else if (mul_result !== pending_mul[0]) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL mul %08h * %08h = %08h, expected %08h", pending_a[0], pending_b[0], mul_result, pending_mul[0]);
        end
        void'(pending_mul.pop_front());
        void'(pending_a.pop_front());
        void'(pending_b.pop_front());
      end else begin
        passed++;
        void'(pending_mul.pop_front());
        void'(pending_a.pop_front());
        void'(pending_b.pop_front());
      end
    end
    if (!reset && add_valid) begin
      checked++;
      if (pending_add.size() == 0) begin
        $display("FAIL adder result without an operand");
        failed++;
      end else if (add_result !== pending_add[0]) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL add %08h + %08h = %08h, expected %08h", pending_add_a[0], pending_add_b[0], add_result, pending_add[0]);
        end
        void'(pending_add.pop_front());
        void'(pending_add_a.pop_front());
        void'(pending_add_b.pop_front());
      end else begin
        passed++;
        void'(pending_add.pop_front());
        void'(pending_add_a.pop_front());
        void'(pending_add_b.pop_front());
      end
      if (checked % 50000 == 0) begin
        $display("checked %0d vector pairs, %0d failed so far", checked, failed);
      end
    end
  end

  initial begin
    string       path;
    int          file;
    int          fields;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_mul;
    logic [31:0] word_add;
    int          seed;
    int          index;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file given");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bubbles=%d", bubble_percent));
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", word_a, word_b, word_mul, word_add);
      if (fields == 4) begin
        vector_a.push_back(word_a);
        vector_b.push_back(word_b);
        expected_mul.push_back(word_mul);
        expected_add.push_back(word_add);
      end else if (fields != -1) begin
        $display("FAIL unparsed line %0d in %s", vector_a.size() + 1, path);
        $finish;
      end
    end
    $fclose(file);
    $display("read %0d vector pairs from %s", vector_a.size(), path);
    if (vector_a.size() == 0) begin
      $display("FAIL no vectors");
      $finish;
    end

    // Release reset
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Issue one pair a cycle with random bubbles, driving on the falling edge
    index = 0;
    while (index < vector_a.size()) begin
      @(negedge clk);
      if (($urandom % 100) >= bubble_percent) begin
        in_valid = 1'b1;
        a = vector_a[index];
        b = vector_b[index];
        pending_a.push_back(vector_a[index]);
        pending_b.push_back(vector_b[index]);
        pending_mul.push_back(expected_mul[index]);
        pending_add_a.push_back(vector_a[index]);
        pending_add_b.push_back(vector_b[index]);
        pending_add.push_back(expected_add[index]);
        index++;
      end else begin
        in_valid = 1'b0;
        a = $urandom;
        b = $urandom;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;

    // Drain the pipelines
    repeat (10) @(posedge clk);
    if (pending_mul.size() != 0 || pending_add.size() != 0) begin
      $display("FAIL %0d multiplier and %0d adder results missing", pending_mul.size(), pending_add.size());
      failed += pending_mul.size() + pending_add.size();
    end
    if (mul_busy) begin
      $display("FAIL multiplier still busy after draining");
      failed++;
    end
    $display("fp32 units: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
