// Shared file handling and mismatch bookkeeping of the unit testbenches
package tb_unit_pkg;

  int compared   = 0;
  int mismatches = 0;
  int printed    = 0;

  localparam int PRINT_LIMIT = 20;

  // FILES
  function automatic int open_named(string plusarg);
    string path;
    int fd;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $display("ERROR missing +%s=<file>", plusarg);
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1);
    end
    return fd;
  endfunction

  // CHECKS
  function automatic void check(bit ok, string what);
    compared++;
    if (!ok) begin
      mismatches++;
      if (printed < PRINT_LIMIT) begin
        $display("MISMATCH %s", what);
        printed++;
      end
    end
  endfunction

  function automatic void fail(string what);
    mismatches++;
    if (printed < PRINT_LIMIT) begin
      $display("MISMATCH %s", what);
      printed++;
    end
  endfunction

  // The runner reads this line and nothing else for the verdict.
  function automatic void report();
    $display("RESULT compared=%0d mismatches=%0d", compared, mismatches);
  endfunction

endpackage
