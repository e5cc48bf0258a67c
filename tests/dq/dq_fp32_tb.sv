module dq_fp32_tb;

  import dq_fp32::*;

  logic [127:0] vectors [20000];
  string        path;
  int           errors = 0;
  int           checked = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors file");
      $finish;
    end
    for (int i = 0; i < 20000; i++)
      vectors[i] = 'x;
    $readmemh(path, vectors);
    for (int i = 0; i < 20000; i++) begin
      logic [31:0] a;
      logic [31:0] b;
      if ($isunknown(vectors[i]))
        break;
      {a, b} = vectors[i][127:64];
      if (add(a, b) !== vectors[i][63:32] || mul(a, b) !== vectors[i][31:0]) begin
        errors++;
        if (errors < 10)
          $display("BENCH FAIL: %h %h gives sum %h product %h, model %h %h",
                   a, b, add(a, b), mul(a, b), vectors[i][63:32], vectors[i][31:0]);
      end
      checked++;
    end
    $display("%0d vectors checked", checked);
    if (errors == 0 && checked > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
