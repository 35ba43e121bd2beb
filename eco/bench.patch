diff --git a/tb/README.rst b/tb/README.rst
index a7610d5..02396e8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,9 @@ Testbench
 ``teq_tb`` is the self-checking testbench of the chip. It instantiates
 ``teq_chip`` once as ``dut`` and works only through its pins, as a host, an
 ADC, a tester and an output receiver would. Every expected value comes from
-the interface specification or from the model's vectors in ``tests/cases/``.
+the interface specification or from the model's vectors in ``tests/cases/``,
+except the cycle in which each block's output starts, which is recorded beside
+the vectors (see Output timing).
 A run ends with ``BENCH PASS``, or with one ``BENCH FAIL`` line that gives the
 first fault found.
 
@@ -25,8 +27,12 @@ first fault found.
    * - ``teq_tb_tap.sv``
      - TAP host, which tracks the TAP state through ``trst_n``
    * - ``teq_tb_output.sv``
-     - Receiver of the output bus, which checks its protocol and keeps every
-       nibble with the times of ``out_start`` and the last nibble
+     - Receiver of the output bus, which checks its protocol and the cycle
+       of every nibble after the first, and keeps every nibble with the times
+       of ``out_start`` and the last nibble
+   * - ``record_latency.py``, ``latency_probe.sv``
+     - Generator of the latency figures and the probe that it binds into the
+       RTL, neither of them part of the bench
 
 Runs
 ----
@@ -107,11 +113,14 @@ stop after 3 ms (6 ms for ``tap``).
      - ``trst_n`` alone in a TAP scan while the training block is
        processed, with IDCODE read on the first ``tck`` edge after it.
        ``rst_n`` alone at its minimum length in the first output block and
-       in an SPI write still under way when it ends: the nibbles sent so far
-       against the model, the outputs low at once, the write lost, no output
-       and no BIST afterwards. A write starting in the first core cycle after
-       ``rst_n``, taken whole or not at all, and a read 100 ns after it,
-       which must be taken.
+       in an SPI write still under way when it ends: the first nibble at its
+       latency, the nibbles sent so far against the model, the bus low at
+       once and until ``out_clk`` rises after the reset, the write lost, no
+       output and no BIST afterwards. A write starting in the first core
+       cycle after ``rst_n``, taken whole or not at all, and a read 100 ns
+       after it, which must be taken. Then ``rst_n`` once more where the ADC
+       stream ends, and a training and a data block decoded, the data block
+       sent whole at its latency and against the model.
      - R7, reset rules
    * - ``reset_crossing``
      - ``rst_n`` at its minimum length asserted in each of the 120 core
@@ -128,10 +137,11 @@ stop after 3 ms (6 ms for ``tap``).
        BIST run in it.
      - R7, R9, reset rules
 
-Every run that decodes also checks the output protocol of every block, that
-no block arrives later than 61,500 core cycles after its last sample, and
-that no output comes that was not expected. The nibble comparison covers the
-output bit order of R6. The workload run prints these figures.
+Every run that decodes also checks the output protocol of every block, the
+core cycle of every nibble, that no block arrives later than 61,500 core
+cycles after its last sample, and that no output comes that was not
+expected. The nibble comparison covers the output bit order of R6. The
+workload run prints these figures.
 
 .. list-table::
    :header-rows: 1
@@ -177,8 +187,10 @@ Pin timing
        that the receiver captures on the next rising edge. While ``out_clk``
        runs in functional mode, every change of ``out_data``, ``out_valid``
        or ``out_start`` must come 0.5 to 1.5 core periods (``+period_ns``)
-       after the latest rising edge of ``out_clk``. This check is what makes
-       the multicycle paths from ``clk`` to ``out_clk`` safe.
+       after the latest rising edge of ``out_clk``, which is the core clock
+       edge that follows it. This check is what makes the multicycle paths
+       from ``clk`` to ``out_clk`` safe. The bus must not change while
+       ``rst_n`` is low (after 1 ns) or before ``out_clk`` rises after it.
    * - ``rst_n``, ``trst_n``
      - 2 us at power-up, otherwise 1.1 us and 100 ns, their minimum lengths,
        unless a run says else. At power-up both fall 1 ns after time 0,
@@ -187,15 +199,68 @@ Pin timing
        clear is released only by ``tck``, so ``test_mode`` could otherwise
        start high.
 
+Output timing
+-------------
+
+The bench checks the core cycle of every nibble at the pins. Nibble 0 of
+each output block must be launched by the ``out_clk`` edge that comes the
+recorded number of core cycles after the capture of the block's last ADC
+word, rounded to the nearest cycle. Nibble m must be launched 4m core cycles
+after nibble 0, and every nibble reaches the pins at the next core clock edge
+(see Pin timing). A run that passes therefore prints the same latencies on
+the RTL and on every netlist.
+
+The interface specification gives the spacing of the nibbles, their phase
+against ``out_clk`` and the delay from the ``clk`` edge that takes ``send``
+to nibble 0. It gives no cycle for ``send`` itself, and the model has no cycle
+timing, so the first nibble is compared with figures recorded in
+``latency.txt`` beside each case:
+
+.. code-block:: text
+
+   period_ns=8.68
+   backtoback=27211,27212
+   errors=27208,9135
+
+``period_ns`` is the core period of the recording. Each other line gives a
+run's first-nibble latencies in the order of its output blocks, a block cut
+by a reset included. The key is the run's test, with ``.seedN`` added for
+``reset_random``. A run fails when the file, its line or a block's figure is
+missing, and when ``+period_ns`` differs from the recorded period, because
+the figures count cycles of that period.
+
+``record_latency.py`` writes these files from the RTL in ``rtl/``. It builds
+the bench with ``latency_probe.sv`` bound into ``out_top``, which prints the
+time of every ``send`` taken and of the first rising edge of ``out_clk`` after
+it. Each run of ``design.json`` that loads a case is run with
+``+latency_record``, in which the bench prints every first-nibble latency
+without comparing it and ends with ``BENCH RECORD`` rather than ``BENCH
+PASS``. The generator moves nibble 0 to the edge that the probe gives, which
+may lie one ``out_clk`` period after the edge seen at the pins, and stops on
+any other difference. An output stage clocked by ``clk_div4`` loses that
+period in simulation when ``clk_div4`` rises at the edge that takes ``send``,
+in the RTL and in a zero-delay netlist alike, so the figures cannot be read
+from the pins of either. The files must be written again whenever the
+sequencer's timing, a case or the stimulus of a run changes. The generator
+writes them into ``tests/cases`` of the tree that it runs in, which for
+release 1.1 is the patched copy in the ECO's build folder. The project keeps
+them in its own ``tests/cases``, from which the bench reads them, so they
+are copied back there.
+
+.. code-block:: sh
+
+   tb/record_latency.py
+
 Vectors
 -------
 
-Each decoding run reads ``adc.mem``, ``out.mem``, ``regs.mem`` and
-``info.txt`` of its case, and fails with ``missing vectors`` when one is
-absent. ``adc.mem`` holds blocks that start with ``adc_sync`` on the first
-word of a frame. Each sync lies within SYNC_TOLERANCE (from ``regs.mem``,
-else its reset value) of 512 samples after the one before, and a last sync
-with fewer than 512 samples after it starts the tail. A block's last sample is
+Each decoding run reads ``adc.mem``, ``out.mem``, ``regs.mem``,
+``info.txt`` and ``latency.txt`` of its case, and fails with ``missing
+vectors`` or ``missing latency figures`` when one is absent. ``adc.mem``
+holds blocks that start with ``adc_sync`` on the first word of a frame.
+Each sync lies within SYNC_TOLERANCE (from ``regs.mem``, else its reset
+value) of 512 samples after the one before, and a last sync with fewer than
+512 samples after it starts the tail. A block's last sample is
 its 512th, which may lie in the next block when that block's sync comes
 early, and latency is counted from it. The bench writes ``regs.mem`` in
 order, sets CONTROL.RUN, and then streams every word without a gap. Until
@@ -216,6 +281,13 @@ checked for their counters, iterations and protocol but not for their bits.
 Not covered
 -----------
 
+The cycle in which the sequencer sends a block is not specified, so the
+latency figures hold it only to the value of the RTL that recorded them. A
+send in the first core cycle after ``rst_n`` cannot be made from the pins,
+because the sequencer is reset too and sends nothing before a training block
+and a data block have been decoded. The ``resets`` run decodes such a block
+after a reset that cut a block short.
+
 The bench cannot see the macro pins, so R11 (no enable around a change of the
 BIST enables) is checked by the assertion in the BIST controller, which the
 ``tap`` run exercises with four BIST runs. Unknown values are reported only by
diff --git a/tb/latency_probe.sv b/tb/latency_probe.sv
new file mode 100644
index 0000000..936ac9f
--- /dev/null
+++ b/tb/latency_probe.sv
@@ -0,0 +1,36 @@
+module latency_probe (
+  input logic clk,
+  input logic rst_n,
+  input logic send,
+  input logic busy
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  real taken_ns = -1.0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken_ns = -1.0;
+    end else if (send && !busy) begin
+      taken_ns = $realtime / 1.0ns;
+    end
+  end
+
+  // nibble 0 leaves on the first rising edge of out_clk after the edge that takes send
+  always @(posedge teq_tb.out_clk) begin
+    if (taken_ns >= 0.0 && $realtime / 1.0ns > taken_ns) begin
+      $display("probe: send taken at %0.3f ns, nibble 0 launched at %0.3f ns", taken_ns, $realtime / 1.0ns);
+      taken_ns = -1.0;
+    end
+  end
+
+endmodule
+
+bind out_top latency_probe u_latency_probe (
+  .clk   (clk),
+  .rst_n (rst_n),
+  .send  (send),
+  .busy  (busy)
+);
diff --git a/tb/record_latency.py b/tb/record_latency.py
new file mode 100644
index 0000000..db8864a
--- /dev/null
+++ b/tb/record_latency.py
@@ -0,0 +1,99 @@
+#!/usr/bin/env python3
+import argparse
+import json
+import re
+import subprocess
+import sys
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "tests" / "netlist"))
+
+from netsim import cell_models  # noqa: E402
+
+OUT_CLOCK_DIVIDE = 4
+HEADER = """\
+# generated by tb/record_latency.py of release 1.1 (eco/bench.patch) from a simulation of its rtl/, do not edit
+# core cycles from the capture of a block's last adc word to the out_clk edge that launches its first
+# nibble, for each output block of a run, with nibble 0 on the edge that the interface specification gives
+"""
+
+
+def build(work, design, timeout):
+    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
+    sources = cell_models(work) + files + [ROOT / "tb" / "latency_probe.sv"]
+    folder = work / "verilator"
+    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "--top-module",
+               design["bench"]["top"], "--Mdir", folder, "-o", "bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
+               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
+               "-CFLAGS", "-O1", *sources]
+    with open(work / "verilator.log", "w") as log:
+        result = subprocess.run([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT,
+                                timeout=timeout)
+    if result.returncode != 0:
+        sys.exit(f"verilator exited with {result.returncode}, log {work / 'verilator.log'}")
+    return folder / "bench"
+
+
+def record(binary, plusargs, period_ns, work, timeout):
+    """The case and the corrected first-nibble latencies of one run, or None for a run without a case."""
+    name = plusargs.replace("+", "").replace(" ", ",")
+    log = work / f"run.{name}.log"
+    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}", "+latency_record"]
+    with open(log, "w") as handle:
+        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
+    text = log.read_text()
+    verdicts = re.findall(r"^BENCH .*$", text, re.M)
+    if verdicts != ["BENCH RECORD: latencies printed, not checked"]:
+        sys.exit(f"run {name} did not end with BENCH RECORD: {verdicts}, log {log}")
+    case = re.search(r"^case (\w+):", text, re.M)
+    if case is None:
+        return None
+    starts = [(int(latency), float(launched)) for latency, launched in re.findall(
+        r"^output block \d+: first nibble (\d+) cycles after the last sample, launched at ([\d.]+) ns", text, re.M)]
+    probes = [float(launched) for launched in re.findall(
+        r"^probe: send taken at [\d.]+ ns, nibble 0 launched at ([\d.]+) ns", text, re.M)]
+    if len(starts) != len(probes):
+        sys.exit(f"run {name}: {len(starts)} output blocks against {len(probes)} sends taken, log {log}")
+
+    # An output stage on clk_div4 launches nibble 0 on the edge of the send itself when clk_div4 rises
+    # there, one out_clk period before the edge that the specification gives.
+    latencies = []
+    for (latency, launched), expected in zip(starts, probes):
+        shift = round((expected - launched) / period_ns)
+        if abs(expected - launched - shift * period_ns) > 0.01 or shift not in (0, OUT_CLOCK_DIVIDE):
+            sys.exit(f"run {name}: nibble 0 launched at {launched} ns, {expected} ns by the send, log {log}")
+        latencies.append(latency + shift)
+    return case.group(1), latencies
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Records the first-nibble latency of every output block of each "
+                                     "bench run into tests/cases/CASE/latency.txt.")
+    parser.add_argument("--work", type=Path, default=ROOT / "build" / "latency", help="build folder")
+    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool run")
+    args = parser.parse_args()
+    args.work.mkdir(parents=True, exist_ok=True)
+    design = json.loads((ROOT / "design.json").read_text())
+    period_ns = design["clocks"][0]["period_ns"]
+    binary = build(args.work, design, args.timeout)
+
+    figures = {}
+    for plusargs in design["bench"]["plusargs"]:
+        result = record(binary, plusargs, period_ns, args.work, args.timeout)
+        if result is None:
+            continue
+        case, latencies = result
+        settings = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
+        key = settings["test"] + (f".seed{settings.get('seed', 1)}" if settings["test"] == "reset_random" else "")
+        figures.setdefault(case, []).append(f"{key}={','.join(str(latency) for latency in latencies)}")
+        print(f"{case} {key}: {' '.join(str(latency) for latency in latencies)}")
+
+    for case, lines in figures.items():
+        path = ROOT / "tests" / "cases" / case / "latency.txt"
+        path.write_text(HEADER + f"period_ns={period_ns}\n" + "\n".join(lines) + "\n")
+        print(f"wrote {path.relative_to(ROOT)}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tb/teq_tb.sv b/tb/teq_tb.sv
index c302702..c02b7ed 100644
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -117,6 +117,13 @@ module teq_tb;
   int info_expect_window_errors = -1;
   int info_expect_last_iter = -1;
 
+  // first-nibble latencies of this run's output blocks, from latency.txt beside the case
+  string run_key = "";
+  string latency_path = "";
+  int latency_figure [0:MAX_BLOCKS-1];
+  int latency_figures = 0;
+  bit latency_record = 1'b0;
+
   // outputs that the run expects, in order
   int expect_count = 0;
   int expect_last_word [0:MAX_BLOCKS-1];
@@ -285,6 +292,67 @@ module teq_tb;
     $fclose(descriptor);
   endfunction
 
+  // a line KEY=TEXT, where TEXT keeps its line end
+  function automatic bit key_value(input string line, output string key, output string text);
+    for (int i = 1; i < line.len(); i++) begin
+      if (line[i] == "=") begin
+        key = line.substr(0, i - 1);
+        text = line.substr(i + 1, line.len() - 1);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The send cycle of a block has no specified value, so the first nibble of every output block is
+  // compared with a latency recorded for this run, at the core period it was recorded with.
+  function automatic void read_latency(input string folder);
+    int descriptor;
+    string line;
+    string key;
+    string text;
+    int values [$];
+    real recorded_period_ns;
+    latency_path = {folder, "latency.txt"};
+    latency_figures = -1;
+    recorded_period_ns = 0.0;
+    if (latency_record) begin
+      return;
+    end
+    if (!file_exists(latency_path)) begin
+      fail($sformatf("missing latency figures %s", latency_path));
+      return;
+    end
+    descriptor = $fopen(latency_path, "r");
+    while (!$feof(descriptor)) begin
+      line = "";
+      if ($fgets(line, descriptor) == 0) begin
+        break;
+      end
+      if (line.len() > 0 && line[0] != "#" && key_value(line, key, text)) begin
+        if (key == "period_ns") begin
+          recorded_period_ns = text.atoreal();
+        end else if (key == run_key) begin
+          read_list(text, values);
+          latency_figures = 0;
+          foreach (values[i]) begin
+            if (latency_figures < MAX_BLOCKS) begin
+              latency_figure[latency_figures] = values[i];
+              latency_figures++;
+            end
+          end
+        end
+      end
+    end
+    $fclose(descriptor);
+    if (recorded_period_ns - period_ns > 0.0005 || recorded_period_ns - period_ns < -0.0005) begin
+      fail($sformatf("%s holds latencies for a core period of %0.3f ns, the run uses %0.3f ns", latency_path,
+                     recorded_period_ns, period_ns));
+    end else if (latency_figures < 0) begin
+      fail($sformatf("%s holds no latencies for run %s", latency_path, run_key));
+    end
+  endfunction
+
   function automatic bit sync_tolerated(input int samples, input int tolerance);
     return samples >= SAMPLES_PER_BLOCK - tolerance && samples <= SAMPLES_PER_BLOCK + tolerance;
   endfunction
@@ -318,6 +386,7 @@ module teq_tb;
     $readmemh({folder, "out.mem"}, case_nibble);
     $readmemh({folder, "regs.mem"}, case_register);
     read_info({folder, "info.txt"});
+    read_latency(folder);
 
     word_count = 0;
     while (word_count < MAX_WORDS && !case_word[word_count][16]) begin
@@ -761,6 +830,23 @@ module teq_tb;
     end
   endfunction
 
+  // from the capture of the block's last sample to the out_clk edge that launches its first nibble
+  function automatic void check_first_nibble(input int index);
+    int latency;
+    latency = int'((u_output.start_ns[index] - u_adc.capture_ns[expect_last_word[index]]) / period_ns);
+    $display("output block %0d: first nibble %0d cycles after the last sample, launched at %0.3f ns", index, latency,
+             u_output.start_ns[index]);
+    if (latency_record) begin
+      return;
+    end
+    if (index >= latency_figures) begin
+      fail($sformatf("output block %0d: %s gives run %s no latency for it", index, latency_path, run_key));
+    end else if (latency != latency_figure[index]) begin
+      fail($sformatf("output block %0d: first nibble launched %0d core cycles after the last sample, expected %0d",
+                     index, latency, latency_figure[index]));
+    end
+  endfunction
+
   task automatic await_output(input int index);
     int last;
     real latency;
@@ -773,6 +859,7 @@ module teq_tb;
         return;
       end
     end
+    check_first_nibble(index);
     u_spi.read(ADDR_LAST_ITER, iterations);
 
     latency = (u_output.end_ns[index] - u_adc.capture_ns[last]) / period_ns;
@@ -1144,6 +1231,7 @@ module teq_tb;
     if (u_output.cut != 1 || u_output.cut_nibbles < 8) begin
       fail($sformatf("rst_n in the output: %0d blocks cut after %0d nibbles", u_output.cut, u_output.cut_nibbles));
     end
+    check_first_nibble(0);
     compare_nibbles(0, 0, u_output.cut_nibbles);
     $display("rst_n cut the first output block after %0d nibbles", u_output.cut_nibbles);
     u_spi.expect_value(ADDR_ITERATIONS, register_reset(ADDR_ITERATIONS), "after rst_n in an spi write");
@@ -1178,6 +1266,29 @@ module teq_tb;
     end
     expect_count = 0;
     expect_no_more_output(20000, "after rst_n in traffic");
+
+    // A training and a data block decoded after the resets, the data block sent whole at its latency.
+    // The reset comes where the adc stream ends, so that its time does not follow the outputs above, and
+    // the adc clock keeps running so that the adc domain leaves reset before the first sync.
+    set_deadline(stream_ns() + 4.0 * BLOCK_CYCLES * period_ns);
+    if (!u_adc.running) begin
+      fail("the adc stream ended before the resets in traffic were done");
+    end
+    wait (!u_adc.running);
+    u_adc.start(1'b0);
+    pulse_rst_n(RST_MIN_NS);
+    settle();
+    program_case();
+    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
+    stream_block(0);
+    stream_block(1);
+    stream_words(block_start[2], TAIL_FRAMES * WORDS_PER_FRAME);
+    u_adc.start(1'b1);
+    set_deadline(stream_ns() + 3.0 * BLOCK_CYCLES * period_ns);
+    await_outputs();
+    wait_adc_stopped();
+    expect_no_more_output(2000, "after the decode that follows the resets");
+    expect_counters(1, 0, 0, 0, "after the decode that follows the resets");
   endtask
 
   task automatic test_reset_crossing();
@@ -1352,6 +1463,8 @@ module teq_tb;
     u_output.period_ns = period_ns;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    run_key = test == "reset_random" ? $sformatf("%s.seed%0d", test, seed) : test;
+    latency_record = $test$plusargs("latency_record");
     if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
       deadline_ns = watchdog_ns;
     end else begin
@@ -1386,7 +1499,9 @@ module teq_tb;
       fail($sformatf("unknown test '%s'", test));
     end
     $display("FIGURE cycles %0d", cycles);
-    if (!failed) begin
+    if (!failed && latency_record) begin
+      $display("BENCH RECORD: latencies printed, not checked");
+    end else if (!failed) begin
       $display("BENCH PASS");
     end
     $finish;
diff --git a/tb/teq_tb_output.sv b/tb/teq_tb_output.sv
index 3d29383..d928259 100644
--- a/tb/teq_tb_output.sv
+++ b/tb/teq_tb_output.sv
@@ -24,6 +24,7 @@ module teq_tb_output (
   longint rises = 0;
   bit reset_seen = 1'b0;
   real period_ns = CLOCK_PERIOD_NS;
+  real reset_start_ns = 0.0;
   real reset_end_ns = 0.0;
 
   initial begin
@@ -47,7 +48,7 @@ module teq_tb_output (
 
   // This check stands as the proof that the multicycle paths from clk to out_clk are safe. The bus
   // registers take a nibble one core cycle after out_clk rises, so every change must come between half a
-  // core period and one and a half after the latest rising edge.
+  // core period and one and a half after the latest rising edge, which is exactly one core clock edge.
   always @(out_data, out_valid, out_start) begin
     real delay_ns;
     if (enable && rst_n && reset_seen && rise_ns > reset_end_ns) begin
@@ -56,12 +57,17 @@ module teq_tb_output (
         fail($sformatf("output bus changed at %0.3f ns, %0.3f ns after out_clk rose, outside %0.3f to %0.3f ns",
                        $realtime / 1.0ns, delay_ns, 0.5 * period_ns, 1.5 * period_ns));
       end
+    end else if (enable && reset_seen && !(rst_n && rise_ns > reset_end_ns)
+                 && $realtime / 1.0ns > reset_start_ns + 1.0 && {out_data, out_valid, out_start} !== 6'h00) begin
+      fail($sformatf("output bus at 0x%h, valid %0d, start %0d at %0.3f ns, in reset or before out_clk rose after it",
+                     out_data, out_valid, out_start, $realtime / 1.0ns));
     end
   end
 
-  // a reset cuts the block in progress, and the outputs fall at once
+  // a reset cuts the block in progress, and the bus falls at once
   always @(negedge rst_n) begin
     reset_seen = 1'b1;
+    reset_start_ns = $realtime / 1.0ns;
     if (in_block) begin
       cut++;
       cut_nibbles = count;
@@ -69,8 +75,9 @@ module teq_tb_output (
       count = 0;
     end
     #(1.0ns);
-    if (enable && !rst_n && (out_valid !== 1'b0 || out_start !== 1'b0)) begin
-      fail($sformatf("out_valid or out_start still high 1 ns after rst_n fell at %0.1f ns", $realtime / 1.0ns - 1.0));
+    if (enable && !rst_n && {out_data, out_valid, out_start} !== 6'h00) begin
+      fail($sformatf("output bus at 0x%h, valid %0d, start %0d 1 ns after rst_n fell at %0.1f ns", out_data, out_valid,
+                     out_start, $realtime / 1.0ns - 1.0));
     end
   end
 
@@ -108,6 +115,11 @@ module teq_tb_output (
         count = 0;
         start_ns[blocks] = rise_ns;
       end
+      if (count > 0 && (rise_ns - start_ns[blocks] - count * OUT_CLOCK_DIVIDE * period_ns > 0.25 * period_ns
+                        || rise_ns - start_ns[blocks] - count * OUT_CLOCK_DIVIDE * period_ns < -0.25 * period_ns)) begin
+        fail($sformatf("nibble %0d of output block %0d launched %0.3f ns after nibble 0, expected %0d core cycles",
+                       count, blocks, rise_ns - start_ns[blocks], count * OUT_CLOCK_DIVIDE));
+      end
       nibble[blocks * NIBBLES + count] = out_data;
       count++;
       if (count == NIBBLES) begin
diff --git a/tb/teq_tb_pkg.sv b/tb/teq_tb_pkg.sv
index 6d18e53..30597aa 100644
--- a/tb/teq_tb_pkg.sv
+++ b/tb/teq_tb_pkg.sv
@@ -21,6 +21,7 @@ package teq_tb_pkg;
   localparam int WORDS_PER_FRAME = 8;
   localparam int WORDS_PER_BLOCK = WORDS_PER_FRAME * SAMPLES_PER_BLOCK;
   localparam int NIBBLES = INFO_BITS / 4;
+  localparam int OUT_CLOCK_DIVIDE = 4;
   localparam int LATENCY_LIMIT_CYCLES = 61500;
   localparam int TAIL_FRAMES = 32;
   localparam int MAX_WORDS = 65536;
