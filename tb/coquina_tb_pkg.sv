package coquina_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import coquina_model_pkg::*;

  coquina_model model;
  int errors = 0;
  longint core_cycle = 0;

  // rising clk_core edges and the times of the last two
  longint  core_rises = 0;
  realtime core_rise_at = 0;
  realtime core_rise_before = 0;

  // plane-buffer reads, from the probe in the macro model to the latency monitor
  typedef struct {
    longint      cycle;
    logic [47:0] word;
  } plane_read;

  plane_read plane_reads[$];
  longint    latency_cycle = 0;
  int        plane_buffers_probed = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

endpackage
