// Workload bench with the activity of the block's nets written as SAIF.
module power_activity;

  fap_tb bench ();

  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "workload.saif";
    $dumpfile(file);
    $dumpvars;
  end

endmodule
