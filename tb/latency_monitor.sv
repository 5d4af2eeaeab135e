module latency_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        armed,
  input logic        scan_mode,
  input logic        sh_clk,
  input logic [15:0] port_r,
  input logic [15:0] port_g,
  input logic [15:0] port_b
);

  import coquina_tb_pkg::*;

  localparam int LIMIT = 5;
  localparam int LOST_AFTER = 12;

  logic [47:0] pins_q = '0;
  logic        sh_q = '0;
  int          words = 0;
  int          worst = 0;
  int          late = 0;
  int          lost = 0;
  int          shifts = 0;

  // the plane-buffer reads come from a probe in the macro model, which only the latency check compiles in
  bit measured = $test$plusargs("read_latency");

  // The port registers load on the edge at which sh_clk falls. A read word is matched at the first
  // such load after its read that carries it, and the cycle of the read counts as the first.
  function automatic void sample();
    logic [47:0] pins = {port_b, port_g, port_r};
    bit          load = (sh_q === 1'b1 && sh_clk === 1'b0) || pins !== pins_q;
    int          latency;

    if (!armed || rst_core_n !== 1'b1 || scan_mode !== 1'b0) begin
      plane_reads.delete();
    end else begin
      if (sh_q === 1'b0 && sh_clk === 1'b1) shifts++;

      if (load && plane_reads.size() != 0 && plane_reads[0].cycle < latency_cycle && pins === plane_reads[0].word) begin
        latency = int'(latency_cycle - plane_reads[0].cycle) + 1;
        void'(plane_reads.pop_front());
        words++;
        if (latency > worst) worst = latency;
        if (latency > LIMIT) begin
          late++;
          if (late <= 4) fail($sformatf("read-to-pin latency %0d cycles, limit %0d: plane word %h", latency, LIMIT, pins));
        end
      end

      if (plane_reads.size() != 0 && latency_cycle - plane_reads[0].cycle >= LOST_AFTER) begin
        lost++;
        if (lost <= 4)
          fail($sformatf("read-to-pin latency: plane word %h not at the pins within %0d cycles of its read", plane_reads[0].word, LOST_AFTER));
        void'(plane_reads.pop_front());
      end
    end
    pins_q = pins;
    sh_q   = sh_clk;
    latency_cycle++;
  endfunction

  // sampled mid-cycle, and not at all without the probe, so the other runs pay nothing for it
  initial begin
    if (measured) forever @(negedge clk_core) sample();
  end

  function automatic void report();
    if (!measured) begin
      note("read-to-pin latency: not measured in this run");
      return;
    end
    if (plane_buffers_probed != 2)
      fail($sformatf("read-to-pin latency: the read probe found %0d plane buffers, not 2", plane_buffers_probed));
    if (words > 0)
      note($sformatf("read-to-pin latency: worst %0d cycles over %0d plane words (limit %0d), %0d over the limit, %0d lost",
                     worst, words, LIMIT, late, lost));
    else if (shifts > 0)
      fail($sformatf("read-to-pin latency: no plane word measured over %0d shifts", shifts));
    else
      note("read-to-pin latency: no plane word shifted");
  endfunction

endmodule
