--- a/tests/unit/control/tb_spi.sv
+++ b/tests/unit/control/tb_spi.sv
@@ -160,11 +160,14 @@
     rst_n = 1'b1;
   endtask
 
-  // counter reference model, fed only from ports
+  // Counter reference model, fed only from ports. clear_counters follows the edge that applies CLEAR, so
+  // the model keeps the event of the cycle before it as well.
   int model_overruns = 0;
+  logic overrun_before = 1'b0;
   always @(posedge clk) begin
+    overrun_before <= ev_overrun;
     if (clear_counters) begin
-      model_overruns <= ev_overrun ? 1 : 0;
+      model_overruns <= int'(overrun_before) + int'(ev_overrun);
     end else if (ev_overrun && (model_overruns < 65535)) begin
       model_overruns <= model_overruns + 1;
     end
@@ -245,7 +248,7 @@
     expect_reg(7'h10, 16'h0002, "status channel valid");
     expect_reg(7'h14, 16'h0009, "last iterations");
 
-    // events count, clear wins over an event in the same cycle
+    // events count, and a clear keeps an event in its own cycle
     for (int n = 0; n < 37; n++) begin
       @(posedge clk);
       #1;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,8 @@
 ADC, a tester and an output receiver would. Every expected value comes from
 the interface specification or from the model's vectors in ``tests/cases/``,
 except the cycle in which each block's output starts, which is recorded beside
-the vectors (see Output timing).
+the vectors (see Output timing), and the core cycles of the counter events
+around which CLEAR is placed (see Counter clears).
 A run ends with ``BENCH PASS``, or with one ``BENCH FAIL`` line that gives the
 first fault found.
 
@@ -33,6 +34,9 @@
    * - ``record_latency.py``, ``latency_probe.sv``
      - Generator of the latency figures and the probe that it binds into the
        RTL, neither of them part of the bench
+   * - ``record_clears.py``, ``clear_probe.sv``
+     - Generator of the counter event cycles and its probe, neither of them
+       part of the bench
 
 Runs
 ----
@@ -62,6 +66,7 @@
        from every RW register, the value that each write frame returns, RO
        and unlisted addresses ignoring writes (all 128 addresses read back),
        SYNC_ERRORS counting two early syncs, CLEAR with and without RUN.
+       Then three more early syncs with CLEAR around them.
      - register map
    * - ``tap``
      - IDCODE in the first ``tck`` cycle after ``trst_n`` and after a TMS
@@ -89,11 +94,16 @@
    * - ``drift``
      - Five data blocks at -1.5 m/s, whose windows cross the halves of the
        ring, against the model, with WINDOW_ERRORS as the model gives it.
-       Four syncs are moved by up to SYNC_TOLERANCE samples.
+       Four syncs are moved by up to SYNC_TOLERANCE samples. Then five
+       blocks with syncs 15 samples early at a SYNC_TOLERANCE of 15, whose
+       last three windows are clamped, with CLEAR around their window
+       errors.
      - R4, R6
    * - ``overiterate``
      - ITERATIONS at 15. Nibbles and LAST_ITER of every block against the
        model, every latency within the limit, OVERRUNS counting both blocks.
+       Then three more blocks, with CLEAR around the overrun of each and
+       around its count in BLOCKS.
      - R3
    * - ``noisy``
      - Two data blocks at 1 dB SNR, against the model. The model's
@@ -107,7 +117,8 @@
        SYNC_ERRORS after each error, the timed-out block decoded and sent
        with ADC_TIMEOUTS at 1, ITERATIONS written 0 during the good block
        taking effect as one iteration from the next block start only, and
-       CLEAR of every counter.
+       CLEAR of every counter. Then three blocks of 515 samples, each
+       followed by a stopped ADC clock, with CLEAR around their timeouts.
      - R3, S1
    * - ``resets``
      - ``trst_n`` alone in a TAP scan while the training block is
@@ -249,6 +260,75 @@
 
    tb/record_latency.py
 
+Counter clears
+--------------
+
+A counter keeps an event that meets a clear. After CLEAR it holds the number
+of its events from the cycle whose closing edge applies the clear onwards
+(interface specification, Register map). The runs ``registers``,
+``errors``, ``overiterate`` and ``drift`` end with three clears around
+events of each counter, placed so that the clear lands one core cycle
+before the event, in its cycle and one cycle after it. The counter is read
+before its next event and must read 1, 1 and 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Counter
+     - Run
+     - Events
+   * - SYNC_ERRORS
+     - ``registers``
+     - early syncs 20 frames apart
+   * - ADC_TIMEOUTS
+     - ``errors``
+     - blocks of 515 samples, each followed by a stopped ADC clock
+   * - OVERRUNS, BLOCKS
+     - ``overiterate``
+     - three blocks at 15 iterations, taken with an overrun and sent
+   * - WINDOW_ERRORS
+     - ``drift``
+     - the clamped windows of the third to fifth block of syncs 15 samples
+       early
+
+The specification places a write 2 to 4 core cycles after the 24th rising
+edge of ``spi_sclk``, and no event cycle can be read from the pins in time
+to start a frame, which takes 2.35 us up to that edge. Both are therefore
+recorded once from a simulation of the RTL in ``tests/cases/counter_clear/edges.txt``:
+
+.. code-block:: text
+
+   period_ns=8.68
+   spi_edges=3
+   overiterate.OVERRUNS=982,502,502
+
+``spi_edges`` counts the core clock edges from a 24th rising edge of
+``spi_sclk`` that comes half a period after a core clock edge to the edge
+that applies the write. Each other line gives, for the clear points of a run
+and counter in order, the core clock edges from the capture of a reference
+ADC word to the edge that ends the cycle of the counter's next event. The
+reference word lies far enough ahead of the event for the frame to start
+after it is captured. The bench starts each write frame so that its 24th
+rising edge lands half a period after the right core clock edge, and fails
+when the host is busy at that time, when the file or a figure is missing,
+and when ``+period_ns`` differs from the recorded period.
+
+``record_clears.py`` builds the bench with ``clear_probe.sv`` bound into
+every ``spi_counter``, which prints the core clock edges at which ``clear``
+or ``event_pulse`` is high, and runs the four runs with ``+clear_record``.
+In that mode each clear point prints its reference word and the time of its
+24th rising edge, the clear lands a few cycles later, its count is printed
+without a check, and the run ends with ``BENCH RECORD``. The generator takes
+the first event of the counter after each reference word, stops unless every
+clear took the same number of edges, and writes the file. It was run on the
+RTL of release 2.0, since neither figure depends on the counter itself. The
+file must be written again whenever the timing of the sequencer, the sample
+control or the SPI port, a case or the stimulus of these runs changes.
+
+.. code-block:: sh
+
+   python3 tb/record_clears.py
+
 Vectors
 -------
 
@@ -292,8 +372,10 @@
 a four-state simulator, and Verilator sees none. The bench does not reach a
 saturated counter or the wrap of BLOCKS. The fastest event, an early sync,
 comes at most once per sample frame, so saturating SYNC_ERRORS takes 65,535
-frames (68 ms of ADC time), beyond the time budget of the runs. WINDOW_ERRORS
-is checked only where ``info.txt`` gives it, and no case clamps a window yet.
+frames (68 ms of ADC time), beyond the time budget of the runs. The control
+unit test ``counter`` covers both, and a clear with an event at 0xFFFF. No
+case clamps a window. The blocks that the ``drift`` run adds do, but their
+window errors are checked only as counts after a clear.
 With test mode and ``scan_en`` together the bench checks only the output
 clock, because the scan chains exist only in the netlist. A block that times
 out is decoded only from data that the bench makes itself, so the zero
@@ -470,9 +552,9 @@
 * A gate that is not instantiated through ``clk_gate`` in the RTL view,
   which finds gates by that module name. The netlist views find every
   ``sg13g2_slgcp_1`` cell.
-* Events that no run makes. No run counts a window error, so
-  ``counts_window_errors`` sees only the openings of CLEAR, and no run writes
-  through port A of ``u_llr``. The counter checks take ``u_cg_fe`` and
+* Events that no run makes. Window errors come only in the blocks that the
+  ``drift`` run adds for its clears, and no run writes through port A of
+  ``u_llr``. The counter checks take ``u_cg_fe`` and
   ``u_cg_write1_index`` as evidence of their events, so a break of those
   gates is reported there too.
 
--- /dev/null
+++ b/tb/clear_probe.sv
@@ -0,0 +1,26 @@
+module clear_probe (
+  input logic clk,
+  input logic clear,
+  input logic event_pulse
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // values from before the edge, so the printed edge is the one that ends the cycle
+  always @(posedge clk) begin
+    if (clear) begin
+      $display("probe: %m clear at %0.3f ns", $realtime / 1.0ns);
+    end
+    if (event_pulse) begin
+      $display("probe: %m event at %0.3f ns", $realtime / 1.0ns);
+    end
+  end
+
+endmodule
+
+bind spi_counter clear_probe u_clear_probe (
+  .clk         (clk),
+  .clear       (clear),
+  .event_pulse (event_pulse)
+);
--- /dev/null
+++ b/tb/record_clears.py
@@ -0,0 +1,115 @@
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
+OUTPUT = ROOT / "tests" / "cases" / "counter_clear" / "edges.txt"
+# runs with clear points; the others would stop at the IDCODE on release 2.0's rtl/
+RUNS = ("registers", "errors", "overiterate", "drift")
+HEADER = """\
+# generated by tb/record_clears.py from a simulation of rtl/ with tb/clear_probe.sv, do not edit
+# spi_edges: core clock edges from the 24th rising spi_sclk edge of a write, half a period after a core clock
+# edge, to the edge that applies it. RUN.COUNTER: for each clear point of the run, core clock edges from the
+# capture of its reference adc word to the edge that ends the cycle of the counter's next event
+"""
+POINT = re.compile(r"^clear point (\w+)\.(\w+) (\d+): word \d+ captured at ([\d.]+) ns, "
+                   r"24th rising spi_sclk edge at ([\d.]+) ns", re.M)
+PROBE = re.compile(r"^probe: \S*\.u_count_(\w+)\.u_clear_probe (clear|event) at ([\d.]+) ns", re.M)
+
+
+def build(work, design, timeout):
+    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
+    sources = cell_models(work) + files + [ROOT / "tb" / "clear_probe.sv"]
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
+def picoseconds(text):
+    return round(float(text) * 1000.0)
+
+
+def record(binary, plusargs, period_ns, work, timeout):
+    """Edge counts of the run's clear points by counter, and the spi_edges of each of its clears."""
+    name = plusargs.replace("+", "").replace(" ", ",")
+    log = work / f"run.{name}.log"
+    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}", "+clear_record"]
+    with open(log, "w") as handle:
+        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
+    text = log.read_text()
+    verdicts = re.findall(r"^BENCH .*$", text, re.M)
+    if verdicts != ["BENCH RECORD: clear points printed, not checked"]:
+        sys.exit(f"run {name} did not end with BENCH RECORD: {verdicts}, log {log}")
+
+    period = round(period_ns * 1000.0)
+    half = period // 2
+    probes = {}
+    for counter, kind, stamp in PROBE.findall(text):
+        probes.setdefault((counter.upper(), kind), []).append(picoseconds(stamp))
+    figures = {}
+    spi_edges = set()
+    for run, counter, point, captured, rise in POINT.findall(text):
+        captured = picoseconds(captured)
+        rise = picoseconds(rise)
+        if rise % period != 0:
+            sys.exit(f"run {name}: the clear of point {counter} {point} rises at {rise} ps, not half a period "
+                     f"after a core clock edge, log {log}")
+        events = [stamp for stamp in probes.get((counter, "event"), []) if stamp > captured]
+        clears = [stamp for stamp in probes.get((counter, "clear"), []) if stamp > rise]
+        if not events or not clears:
+            sys.exit(f"run {name}: no event or no clear of {counter} after point {point}, log {log}")
+        first = 0 if captured < half else (captured - half) // period + 1
+        figures.setdefault(f"{run}.{counter}", []).append((events[0] - half) // period - first + 1)
+        spi_edges.add((clears[0] - rise - half) // period + 1)
+    return figures, spi_edges
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Records the core clock edge of every counter event that a bench "
+                                     "run clears around into tests/cases/counter_clear/edges.txt.")
+    parser.add_argument("--work", type=Path, default=ROOT / "build" / "clears", help="build folder")
+    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool run")
+    args = parser.parse_args()
+    args.work.mkdir(parents=True, exist_ok=True)
+    design = json.loads((ROOT / "design.json").read_text())
+    period_ns = design["clocks"][0]["period_ns"]
+    binary = build(args.work, design, args.timeout)
+
+    figures = {}
+    spi_edges = set()
+    for plusargs in design["bench"]["plusargs"]:
+        if re.search(r"\+test=(\w+)", plusargs).group(1) not in RUNS:
+            continue
+        run_figures, run_edges = record(binary, plusargs, period_ns, args.work, args.timeout)
+        figures.update(run_figures)
+        spi_edges |= run_edges
+        for key, edges in run_figures.items():
+            print(f"{key}: {' '.join(str(count) for count in edges)}")
+    if len(spi_edges) != 1:
+        sys.exit(f"the clears took {sorted(spi_edges)} core clock edges after their last spi_sclk edge")
+
+    lines = [f"period_ns={period_ns}", f"spi_edges={spi_edges.pop()}"]
+    lines += [f"{key}={','.join(str(count) for count in edges)}" for key, edges in figures.items()]
+    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
+    OUTPUT.write_text(HEADER + "\n".join(lines) + "\n")
+    print(f"wrote {OUTPUT.relative_to(ROOT)}")
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -124,6 +124,13 @@
   int latency_figures = 0;
   bit latency_record = 1'b0;
 
+  // core clock edges from the capture of a reference adc word to a counter's event, from the clear file
+  localparam string CLEAR_PATH = "tests/cases/counter_clear/edges.txt";
+  string clear_line [string];
+  int clear_spi_edges = -1;
+  bit clear_loaded = 1'b0;
+  bit clear_record = 1'b0;
+
   // outputs that the run expects, in order
   int expect_count = 0;
   int expect_last_word [0:MAX_BLOCKS-1];
@@ -353,6 +360,43 @@
     end
   endfunction
 
+  function automatic void read_clear_edges();
+    int descriptor;
+    string line;
+    string key;
+    string text;
+    real recorded_period_ns;
+    clear_loaded = 1'b1;
+    recorded_period_ns = 0.0;
+    if (!file_exists(CLEAR_PATH)) begin
+      fail($sformatf("missing clear figures %s", CLEAR_PATH));
+      return;
+    end
+    descriptor = $fopen(CLEAR_PATH, "r");
+    while (!$feof(descriptor)) begin
+      line = "";
+      if ($fgets(line, descriptor) == 0) begin
+        break;
+      end
+      if (line.len() > 0 && line[0] != "#" && key_value(line, key, text)) begin
+        if (key == "period_ns") begin
+          recorded_period_ns = text.atoreal();
+        end else if (key == "spi_edges") begin
+          clear_spi_edges = text.atoi();
+        end else begin
+          clear_line[key] = text;
+        end
+      end
+    end
+    $fclose(descriptor);
+    if (recorded_period_ns - period_ns > 0.0005 || recorded_period_ns - period_ns < -0.0005) begin
+      fail($sformatf("%s holds edges for a core period of %0.3f ns, the run uses %0.3f ns", CLEAR_PATH,
+                     recorded_period_ns, period_ns));
+    end else if (clear_spi_edges <= 0) begin
+      fail($sformatf("%s gives no spi_edges", CLEAR_PATH));
+    end
+  endfunction
+
   function automatic bit sync_tolerated(input int samples, input int tolerance);
     return samples >= SAMPLES_PER_BLOCK - tolerance && samples <= SAMPLES_PER_BLOCK + tolerance;
   endfunction
@@ -548,6 +592,13 @@
     end
   endfunction
 
+  // samples of the case from a word on, with adc_sync on the first word alone
+  function automatic void stream_samples(input int first, input int samples);
+    for (int i = 0; i < samples * WORDS_PER_FRAME; i++) begin
+      u_adc.append({i == 0, first + i < word_count ? case_word[first + i][11:0] : 12'h000});
+    end
+  endfunction
+
   function automatic void stream_random_frames(input int frames, input bit first_sync);
     for (int i = 0; i < frames * WORDS_PER_FRAME; i++) begin
       u_adc.append({i == 0 && first_sync, 12'($urandom)});
@@ -587,6 +638,119 @@
     u_spi.expect_value(ADDR_WINDOW_ERRORS, 16'h0000, "after CLEAR");
   endtask
 
+  // counter clears
+
+  // CLEAR lands in the core cycle of a counter's event (offset 0), one cycle before it (-1) or one after it (+1).
+  // The event comes a recorded number of core clock edges after the capture of a reference adc word, and the
+  // write frame's 24th rising spi_sclk edge is placed half a period after a core clock edge, spi_edges edges
+  // before the edge that applies the write.
+  task automatic clear_at_event(input logic [6:0] address, input int word, input int point, input int offset);
+    string key;
+    string text;
+    int figures [$];
+    longint half_ps;
+    longint captured_ps;
+    longint first;
+    longint target;
+    longint rise_ps;
+    logic [15:0] value;
+    string context_text;
+    key = {run_key, ".", register_name(address)};
+    context_text = offset < 0 ? "CLEAR one core cycle before" : (offset == 0 ? "CLEAR in the core cycle of"
+                                                                                : "CLEAR one core cycle after");
+    context_text = $sformatf("%s event %0d of %s", context_text, point, register_name(address));
+    if (!clear_loaded && !clear_record) begin
+      read_clear_edges();
+    end
+    wait_captured_exactly(word);
+    half_ps = longint'(period_ns * 500.0);
+    captured_ps = longint'(u_adc.capture_ns[word] * 1000.0);
+    first = captured_ps < half_ps ? 0 : (captured_ps - half_ps) / (2 * half_ps) + 1;
+    if (clear_record) begin
+      rise_ps = ((longint'(now_ns() * 1000.0) + longint'((SPI_PERIOD_NS * 24.0 + 100.0) * 1000.0)) / (2 * half_ps) + 1)
+                * 2 * half_ps;
+    end else begin
+      text = clear_line.exists(key) ? clear_line[key] : "";
+      read_list(text, figures);
+      if (point >= figures.size()) begin
+        fail($sformatf("%s gives run %s no edge count for event %0d of %s", CLEAR_PATH, run_key, point,
+                       register_name(address)));
+        return;
+      end
+      target = first + figures[point] - 1 + offset;
+      rise_ps = (target - clear_spi_edges + 1) * 2 * half_ps;
+    end
+    $display("clear point %s %0d: word %0d captured at %0.3f ns, 24th rising spi_sclk edge at %0.3f ns", key, point,
+             word, u_adc.capture_ns[word], real'(rise_ps) / 1000.0);
+    u_spi.write_at(ADDR_CONTROL, CONTROL_RUN | CONTROL_CLEAR, real'(rise_ps) / 1000.0);
+    u_spi.read(address, value);
+    $display("%s: %s reads %0d", context_text, register_name(address), value);
+    if (!clear_record && value !== (offset <= 0 ? 16'h0001 : 16'h0000)) begin
+      fail($sformatf("%s: %s reads 0x%04h, expected 0x%04h", context_text, register_name(address), value,
+                     offset <= 0 ? 16'h0001 : 16'h0000));
+    end
+  endtask
+
+  // early syncs 20 frames apart
+  task automatic clear_sync_errors();
+    int sync_word [3];
+    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
+    stream_random_frames(20, 1'b1);
+    foreach (sync_word[i]) begin
+      sync_word[i] = u_adc.length;
+      stream_random_frames(20, 1'b1);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_at_event(ADDR_SYNC_ERRORS, sync_word[offset + 1] - 4 * WORDS_PER_FRAME, offset + 1, offset);
+    end
+  endtask
+
+  // blocks of 515 samples, each followed by a stopped adc clock
+  task automatic clear_adc_timeouts();
+    for (int offset = -1; offset <= 1; offset++) begin
+      wait_adc_stopped();
+      stream_random_frames(SAMPLES_PER_BLOCK, 1'b1);
+      stream_random_frames(3, 1'b0);
+      u_adc.start(1'b1);
+      set_deadline(stream_ns() + BLOCK_CYCLES * period_ns);
+      clear_at_event(ADDR_ADC_TIMEOUTS, u_adc.length - 1, offset + 1, offset);
+    end
+  endtask
+
+  // Three more blocks at the case's iteration count, each taken with an overrun and sent. A linked block is
+  // taken a few cycles after its last sample, so its overrun is timed from a word four frames earlier.
+  task automatic clear_overruns_and_blocks();
+    int last_word [3];
+    foreach (last_word[i]) begin
+      stream_samples(block_start[1], SAMPLES_PER_BLOCK);
+      last_word[i] = u_adc.length - 1;
+    end
+    stream_samples(block_start[1], TAIL_FRAMES);
+    u_adc.start(1'b1);
+    set_deadline(stream_ns() + 2.0 * BLOCK_CYCLES * period_ns);
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_at_event(ADDR_OVERRUNS, last_word[offset + 1] - 4 * WORDS_PER_FRAME, offset + 1, offset);
+      clear_at_event(ADDR_BLOCKS, last_word[offset + 1], offset + 1, offset);
+    end
+  endtask
+
+  // Syncs 15 samples early, within a tolerance of 15, move each linked window 15 samples further from its
+  // block start, so the third block of the stream and every block after it is clamped.
+  task automatic clear_window_errors();
+    int last_word [5];
+    u_spi.write(ADDR_SYNC_TOLERANCE, 16'h000F);
+    foreach (last_word[i]) begin
+      last_word[i] = u_adc.length + WORDS_PER_BLOCK - 1;
+      stream_samples(block_start[1], SAMPLES_PER_BLOCK - 15);
+    end
+    stream_samples(block_start[1], 40);
+    u_adc.start(1'b1);
+    set_deadline(stream_ns() + 2.0 * BLOCK_CYCLES * period_ns);
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_at_event(ADDR_WINDOW_ERRORS, last_word[offset + 3], offset + 1, offset);
+    end
+  endtask
+
   // resets
 
   task automatic settle();
@@ -969,6 +1133,11 @@
     end else begin
       $display("fewest iterations %0d, largest latency %0d cycles", fewest, largest);
     end
+    if (test == "overiterate") begin
+      clear_overruns_and_blocks();
+    end else if (test == "drift") begin
+      clear_window_errors();
+    end
   endtask
 
   task automatic test_registers();
@@ -1022,6 +1191,7 @@
     if (value !== 16'h0000) begin
       fail($sformatf("STATUS reads 0x%04h with no block decoded, expected 0x0000", value));
     end
+    clear_sync_errors();
   endtask
 
   task automatic test_tap();
@@ -1165,6 +1335,7 @@
     expect_counters(2, 0, 2, 1, "after an early sync, a missing sync and a stopped adc clock");
     u_spi.expect_value(ADDR_ITERATIONS, 16'h0000, "ITERATIONS written 0");
     clear_and_check();
+    clear_adc_timeouts();
   endtask
 
   task automatic tap_traffic(input int training_last);
@@ -1465,6 +1636,7 @@
     void'($value$plusargs("seed=%d", seed));
     run_key = test == "reset_random" ? $sformatf("%s.seed%0d", test, seed) : test;
     latency_record = $test$plusargs("latency_record");
+    clear_record = $test$plusargs("clear_record");
     if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
       deadline_ns = watchdog_ns;
     end else begin
@@ -1498,9 +1670,17 @@
     end else begin
       fail($sformatf("unknown test '%s'", test));
     end
+
+    // the last clear point's event may come after its read
+    if (clear_record) begin
+      set_deadline(2.0 * BLOCK_CYCLES * period_ns);
+      wait_cycles(BLOCK_CYCLES);
+    end
     $display("FIGURE cycles %0d", cycles);
     if (!failed && latency_record) begin
       $display("BENCH RECORD: latencies printed, not checked");
+    end else if (!failed && clear_record) begin
+      $display("BENCH RECORD: clear points printed, not checked");
     end else if (!failed) begin
       $display("BENCH PASS");
     end
--- a/tb/teq_tb_pkg.sv
+++ b/tb/teq_tb_pkg.sv
@@ -59,8 +59,8 @@
   localparam logic [3:0] TAP_MBIST_RUN = 4'b1001;
   localparam logic [3:0] TAP_MBIST_STATUS = 4'b1010;
   localparam logic [3:0] TAP_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h07E5_1001;
-  localparam logic [3:0] IDCODE_VERSION = 4'h0;
+  localparam logic [31:0] IDCODE_VALUE = 32'h17E5_1001;
+  localparam logic [3:0] IDCODE_VERSION = 4'h1;
   localparam logic [15:0] IDCODE_PART = 16'h7E51;
   localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
   localparam int IDCODE_LENGTH = 32;
--- a/tb/teq_tb_spi.sv
+++ b/tb/teq_tb_spi.sv
@@ -77,6 +77,20 @@
     end
   endtask
 
+  // a write whose 24th rising spi_sclk edge comes exactly at last_rise_ns
+  task automatic write_at(input logic [6:0] address, input logic [15:0] data, input real last_rise_ns);
+    logic [15:0] ignored;
+    real start_ns;
+    start_ns = last_rise_ns - SPI_PERIOD_NS / 2.0 - 23.0 * SPI_PERIOD_NS;
+    if (busy || $realtime / 1.0ns > start_ns) begin
+      fail($sformatf("a write to %s cannot start at %0.3f ns, the host is %s at %0.3f ns", register_name(address),
+                     start_ns, busy ? "busy" : "past it", $realtime / 1.0ns));
+      return;
+    end
+    #((start_ns - $realtime / 1.0ns) * 1.0ns);
+    transfer(1'b0, address, data, 1'b1, ignored);
+  endtask
+
   task automatic read(input logic [6:0] address, output logic [15:0] data);
     transfer(1'b1, address, 16'h0000, 1'b1, data);
   endtask
--- a/tests/unit/control/Makefile
+++ b/tests/unit/control/Makefile
@@ -6,6 +6,7 @@
 CELLS := $(RTL)/clk_gate.sv $(ROOT)/tests/netlist/sequential_cells.v
 
 FILES_spi := $(CELLS) $(RTL)/teq_pkg.sv $(RTL)/clk_sync.sv $(RTL)/spi_counter.sv $(RTL)/spi_top.sv tb_spi.sv
+FILES_counter := $(CELLS) $(RTL)/spi_counter.sv tb_counter.sv
 FILES_tap := tie_cells.v $(RTL)/clk_sync.sv $(RTL)/tap_tdo.sv $(RTL)/version_tie.sv $(RTL)/tap_top.sv tb_tap.sv
 FILES_out := $(CELLS) $(RTL)/teq_pkg.sv $(RTL)/clk_div.sv $(RTL)/out_stage.sv $(RTL)/out_port.sv $(RTL)/out_top.sv tb_out.sv
 FILES_mbist := $(CELLS) tie_cells.v $(RTL)/teq_pkg.sv $(RTL)/clk_sync.sv $(RTL)/tap_tdo.sv $(RTL)/version_tie.sv \
@@ -15,11 +16,11 @@
   $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
   $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb_mbist.sv
 
-.PHONY: all spi tap out mbist
+.PHONY: all spi counter tap out mbist
 
-all: spi tap out mbist
+all: spi counter tap out mbist
 
-spi tap out:
+spi counter tap out:
 	mkdir -p $(BUILD)
 	$(IVERILOG) -o $(BUILD)/tb_$@.vvp -s tb_$@ $(FILES_$@)
 	vvp -n $(BUILD)/tb_$@.vvp | tee $(BUILD)/tb_$@.log
--- /dev/null
+++ b/tests/unit/control/tb_counter.sv
@@ -0,0 +1,140 @@
+`timescale 1ns / 1ps
+
+module tb_counter;
+
+  localparam real CLK_PERIOD = 8.680;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b1;
+  logic [1:0]  clear = 2'b00;
+  logic [1:0]  event_pulse = 2'b00;
+  logic [15:0] count [2];
+
+  int errors = 0;
+
+  always #(CLK_PERIOD / 2) clk = ~clk;
+
+  // index 0 wraps like BLOCKS, index 1 saturates like the other four counters
+  spi_counter #(.SATURATE(1'b0)) u_wrap (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (1'b0),
+    .clear       (clear[0]),
+    .event_pulse (event_pulse[0]),
+    .count       (count[0])
+  );
+
+  spi_counter #(.SATURATE(1'b1)) u_saturate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (1'b0),
+    .clear       (clear[1]),
+    .event_pulse (event_pulse[1]),
+    .count       (count[1])
+  );
+
+  task automatic check(input bit ok, input string what);
+    if (!ok) begin
+      errors++;
+      $display("ERROR %0t: %s", $realtime, what);
+    end
+  endtask
+
+  function automatic string name(input int which);
+    return which == 0 ? "wrapping counter" : "saturating counter";
+  endfunction
+
+  // one core cycle with the given inputs, which the closing edge takes
+  task automatic cycle(input logic [1:0] clear_value, input logic [1:0] event_value);
+    clear = clear_value;
+    event_pulse = event_value;
+    @(posedge clk);
+    #1;
+    clear = 2'b00;
+    event_pulse = 2'b00;
+  endtask
+
+  task automatic events(input int number);
+    repeat (number) begin
+      cycle(2'b00, 2'b11);
+    end
+  endtask
+
+  task automatic expect_count(input logic [15:0] wrap_value, input logic [15:0] saturate_value, input string what);
+    check(count[0] === wrap_value, $sformatf("%s: %s at 0x%04h, expected 0x%04h", what, name(0), count[0], wrap_value));
+    check(count[1] === saturate_value, $sformatf("%s: %s at 0x%04h, expected 0x%04h", what, name(1), count[1],
+                                                 saturate_value));
+  endtask
+
+  initial begin
+    #5;
+    rst_n = 1'b0;
+    #100;
+    expect_count(16'h0000, 16'h0000, "in reset");
+    @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+    #1;
+
+    // events and a clear alone
+    events(5);
+    expect_count(16'd5, 16'd5, "five events");
+    repeat (4) cycle(2'b00, 2'b00);
+    expect_count(16'd5, 16'd5, "idle cycles");
+    cycle(2'b11, 2'b00);
+    expect_count(16'd0, 16'd0, "clear alone");
+
+    // clear and event in one cycle
+    events(7);
+    cycle(2'b11, 2'b11);
+    expect_count(16'd1, 16'd1, "clear and event in one cycle");
+    events(2);
+    expect_count(16'd3, 16'd3, "events after the clear");
+
+    // clear one cycle before the event, then one cycle after it
+    events(4);
+    cycle(2'b11, 2'b00);
+    cycle(2'b00, 2'b11);
+    expect_count(16'd1, 16'd1, "clear one cycle before the event");
+    events(3);
+    cycle(2'b00, 2'b11);
+    cycle(2'b11, 2'b00);
+    expect_count(16'd0, 16'd0, "clear one cycle after the event");
+
+    // each counter on its own
+    events(2);
+    cycle(2'b01, 2'b11);
+    expect_count(16'd1, 16'd3, "clear and event in one cycle, wrapping counter alone");
+    cycle(2'b10, 2'b11);
+    expect_count(16'd2, 16'd1, "clear and event in one cycle, saturating counter alone");
+
+    // clear and event in one cycle at 0xFFFF
+    cycle(2'b11, 2'b00);
+    events(65535);
+    expect_count(16'hFFFF, 16'hFFFF, "65,535 events");
+    cycle(2'b11, 2'b11);
+    expect_count(16'd1, 16'd1, "clear and event in one cycle at 0xFFFF");
+
+    // wrap and saturation, then a clear in the saturated state
+    events(65534);
+    expect_count(16'hFFFF, 16'hFFFF, "65,535 events after the clear");
+    events(1);
+    expect_count(16'h0000, 16'hFFFF, "one more event");
+    events(3);
+    expect_count(16'd3, 16'hFFFF, "three more events");
+    cycle(2'b10, 2'b10);
+    expect_count(16'd3, 16'd1, "clear and event in one cycle, saturated counter alone");
+    cycle(2'b10, 2'b00);
+    cycle(2'b00, 2'b10);
+    expect_count(16'd3, 16'd1, "clear one cycle before the event, saturating counter alone");
+
+    if (errors == 0) begin
+      $display("PASS tb_counter");
+    end else begin
+      $display("FAIL tb_counter errors=%0d", errors);
+    end
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/control/tb_tap.sv
+++ b/tests/unit/control/tb_tap.sv
@@ -134,7 +134,7 @@
     #50;
     tms_reset();
     shift_dr(32, 32'h0, data_out);
-    check(data_out == 32'h07E51001, $sformatf("idcode after reset 0x%08h", data_out));
+    check(data_out == 32'h17E51001, $sformatf("idcode after reset 0x%08h", data_out));
 
     // instruction capture and bypass for every code that is not private
     shift_ir(4'h1, captured);
@@ -150,7 +150,7 @@
     // idcode again by instruction, with data flowing through
     shift_ir(4'h1, captured);
     shift_dr(32, 32'hFFFF_FFFF, data_out);
-    check(data_out == 32'h07E51001, "idcode by instruction");
+    check(data_out == 32'h17E51001, "idcode by instruction");
 
     // test mode set, read back and cleared by each of its resets
     set_test_mode(1'b1);
