package coquina_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import coquina_model_pkg::*;

  coquina_model model;
  int errors = 0;
  longint core_cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

endpackage
