diff --git a/constraints/capture.sdc b/constraints/capture.sdc
index bb921b6..94e6d94 100644
--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -2,7 +2,7 @@ create_clock -name clk -period 8.680 [get_ports clk]
 create_clock -name adc_clk -period 130.208 [get_ports adc_clk]
 create_clock -name tck -period 100.0 [get_ports tck]
 
-# in test mode the clock mux passes clk to the output stage and to the out_clk pad
+# in test mode the clock mux passes clk to the out_clk pad
 create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]
 
 # At-speed capture: test mode is high, scan_en is low, and the tester holds rst_n high.
diff --git a/constraints/flow.sdc b/constraints/flow.sdc
index 3510847..4e40bb7 100644
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -9,11 +9,6 @@ source constraints/divided.sdc
 # time, and the flow leaves it alone rather than pad the bus with delay cells.
 set_false_path -hold -to [get_ports {out_data[*] out_valid out_start}]
 
-# For the same reason the flow sees the clk_div4 registers clocked a slow tree late at the fast corner,
-# and its hold repair stalled for half an hour on the paths from the core clock into the output stage.
-# Sign-off times that hold one corner at a time.
-set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_div4]
-
 # The output tree is built through the divider alone, and the shift and capture modes time the path
 # through the mux from clk.
 set_case_analysis 0 [get_pins u_core.u_div4_mux.u_mux/S]
@@ -26,15 +21,15 @@ set_input_delay -clock clk 0.0 [get_ports scan_en]
 set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
 set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
 
-# The adc and output stages see scan_en only in test mode, where the tester runs every tree from
-# the clk and adc_clk pads in phase, so the enable is timed against the core clock alone.
-set_false_path -from [get_ports scan_en] -to [get_clocks {adc_clk clk_div4}]
+# The adc stage sees scan_en only in test mode, where the tester runs both trees from the clk and
+# adc_clk pads in phase, so the enable is timed against the core clock alone.
+set_false_path -from [get_ports scan_en] -to [get_clocks adc_clk]
 
 # The chains are timed at 25 MHz in the shift mode. Here the scan inputs would count from the adc word
 # clock, the chain ends from out_clk and the hops between trees from the crossing bounds, none of which
 # applies while shifting. Hold stays timed on every hop, since the lockup latches carry it.
 set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]}]
-set_false_path -from $scan_inputs -to [get_clocks {clk clk_div4}]
+set_false_path -from $scan_inputs -to [get_clocks clk]
 set_false_path -through [get_pins u_core.u_scan_mux*/A1]
 set lockups [get_pins -quiet scan_lockup_*/Q]
 if {[llength $lockups]} {
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index f3befca..3c9ec21 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -1,10 +1,10 @@
-# Both pad clocks come from the tester at 25 MHz in phase, so the core, adc and output trees are timed
-# together and chains may pass between them through lockup latches.
+# Both pad clocks come from the tester at 25 MHz in phase, so the core and adc trees are timed together
+# and chains may pass between them through lockup latches.
 create_clock -name clk -period 40.0 [get_ports clk]
 create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
 create_clock -name tck -period 100.0 [get_ports tck]
 
-# in test mode the clock mux passes clk to the output stage and to the out_clk pad
+# in test mode the clock mux passes clk to the out_clk pad
 create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]
 
 # Scan shift: test mode and scan_en are high, and the tester holds rst_n high.
diff --git a/rtl/clk_div.sv b/rtl/clk_div.sv
index a940ff5..5208934 100644
--- a/rtl/clk_div.sv
+++ b/rtl/clk_div.sv
@@ -2,6 +2,7 @@ module clk_div (
   input  logic clk,
   input  logic rst_n,
   output logic clk_div4,
+  output logic stage_update,
   output logic port_update
 );
 
@@ -10,9 +11,11 @@ module clk_div (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count_q <= 2'd0;
+      stage_update <= 1'b0;
       port_update <= 1'b0;
     end else begin
       count_q <= count_q + 2'd1;
+      stage_update <= (count_q == 2'd0);
       port_update <= (count_q == 2'd1);
     end
   end
diff --git a/rtl/out_stage.sv b/rtl/out_stage.sv
index 0b128a7..132d202 100644
--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -1,6 +1,7 @@
 module out_stage (
-  input  logic       clk_div4,
+  input  logic       clk,
   input  logic       rst_n,
+  input  logic       update,
   input  logic       launch,
   input  logic       first,
   input  logic       last,
@@ -14,7 +15,8 @@ module out_stage (
   output logic       out_start
 );
 
-  always_ff @(posedge clk_div4 or negedge rst_n) begin
+  // update is high in the core cycle that ends as clk_div4 rises
+  always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ready <= 1'b0;
       active <= 1'b0;
@@ -22,7 +24,7 @@ module out_stage (
       out_data <= 4'd0;
       out_valid <= 1'b0;
       out_start <= 1'b0;
-    end else begin
+    end else if (update) begin
       ready <= 1'b1;
       if (launch) begin
         active <= !last;
diff --git a/rtl/out_top.sv b/rtl/out_top.sv
index 06be0e9..eb2a9cd 100644
--- a/rtl/out_top.sv
+++ b/rtl/out_top.sv
@@ -6,8 +6,7 @@ module out_top (
   input  logic       dec_bit,
   input  logic       send,
   output logic       busy,
-  input  logic       clk_div4,
-  input  logic       out_rst_n,
+  input  logic       stage_update,
   input  logic       port_update,
   output logic [3:0] out_data,
   output logic       out_valid,
@@ -50,14 +49,14 @@ module out_top (
     end
   end
 
-  // output stage; clk_div4 is timed as synchronous to clk, so go_q and the
-  // store are read directly and active_q and ready_q return directly
+  // output stage, one nibble in each clk_div4 period
   assign launch = active_q || go_q;
   assign nibble = active_q ? index_q : 6'd0;
 
   out_stage u_stage (
-    .clk_div4  (clk_div4),
-    .rst_n     (out_rst_n),
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .update    (stage_update),
     .launch    (launch),
     .first     (!active_q),
     .last      (nibble == 6'(NIBBLES - 1)),
@@ -71,10 +70,9 @@ module out_top (
     .out_start (stage_start)
   );
 
-  // the output domain's reset clears the bus, as it did the stage's registers
   out_port u_port (
     .clk       (clk),
-    .rst_n     (out_rst_n),
+    .rst_n     (rst_n),
     .update    (port_update),
     .data      (stage_data),
     .valid     (stage_valid),
diff --git a/rtl/teq_core.sv b/rtl/teq_core.sv
index 76620cf..1038fb1 100644
--- a/rtl/teq_core.sv
+++ b/rtl/teq_core.sv
@@ -28,9 +28,9 @@ module teq_core
   logic       test_mode;
   logic       core_rst_n;
   logic       adc_rst_n;
-  logic       out_rst_n;
   logic       divided_clk;
   logic       clk_div4;
+  logic       stage_update;
   logic       port_update;
   logic [5:0] unit_clk_en;
   logic       fe_clk;
@@ -55,13 +55,14 @@ module teq_core
   );
 
   clk_div u_clk_div (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .clk_div4    (divided_clk),
-    .port_update (port_update)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .clk_div4     (divided_clk),
+    .stage_update (stage_update),
+    .port_update  (port_update)
   );
 
-  // the output stage runs on clk in test mode
+  // out_clk follows clk in test mode
   clk_mux u_div4_mux (
     .clk0    (divided_clk),
     .clk1    (clk),
@@ -69,13 +70,6 @@ module teq_core
     .clk_out (clk_div4)
   );
 
-  rst_sync u_rst_out (
-    .clk       (clk_div4),
-    .rst_in_n  (rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (out_rst_n)
-  );
-
   assign out_clk = clk_div4;
 
   clk_gate u_cg_fe (
@@ -721,19 +715,18 @@ module teq_core
   );
 
   out_top u_out (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .dec_we      (dec_we),
-    .dec_addr    (dec_addr),
-    .dec_bit     (dec_bit),
-    .send        (send),
-    .busy        (out_busy),
-    .clk_div4    (clk_div4),
-    .out_rst_n   (out_rst_n),
-    .port_update (port_update),
-    .out_data    (out_data_func),
-    .out_valid   (out_valid_func),
-    .out_start   (out_start_func)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .dec_we       (dec_we),
+    .dec_addr     (dec_addr),
+    .dec_bit      (dec_bit),
+    .send         (send),
+    .busy         (out_busy),
+    .stage_update (stage_update),
+    .port_update  (port_update),
+    .out_data     (out_data_func),
+    .out_valid    (out_valid_func),
+    .out_start    (out_start_func)
   );
 
   // scan outputs share the output pads in test mode
diff --git a/scripts/check_final.py b/scripts/check_final.py
index c4d1b49..5b35709 100644
--- a/scripts/check_final.py
+++ b/scripts/check_final.py
@@ -27,6 +27,8 @@ SKEW_BUDGETS = {
     "clk_div4": {"slow": 0.700, "typ": 0.490, "fast": 0.350},
     "tck": {"slow": 0.560, "typ": 0.390, "fast": 0.280},
 }
+# A forwarded clock's tree may feed its output pad alone, as clk_div4 does once the output stage runs on clk.
+FORWARDED_TREES = {"clk_div4": "sg13g2_IOPadOut"}
 NOT_COUNTED_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP"}
 NOT_COUNTED_NAMES = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
 BUFFER_LIKE = re.compile(r"sg13g2_(buf|clkbuf|dlygate)")
@@ -35,6 +37,7 @@ SYNC_FILES = ["rtl/clk_sync.sv", "rtl/rst_sync.sv"]
 TEST_MODE_REGISTER = "u_core.u_tap.test_mode*"
 
 failures = []
+not_judged = []
 
 
 def result(name, passed, figure, limit):
@@ -43,6 +46,11 @@ def result(name, passed, figure, limit):
         failures.append(name)
 
 
+def nothing_to_judge(name, reason, limit):
+    print(f"{name}: NOT JUDGED {reason} ({limit})")
+    not_judged.append(name)
+
+
 def area(master, dbu):
     return master.getWidth() * master.getHeight() / dbu / dbu
 
@@ -238,6 +246,7 @@ def check_scan(block, scan_folder):
 
 TREE_LINE = re.compile(r"clock_report \w+ tree (\w+) (rise|fall) from \S+: (\d+) registers, insertion (\S+) to (\S+) ns, "
                        r"median (\S+) ns, skew (\S+) ns")
+EMPTY_TREE_LINE = re.compile(r"clock_report \w+ tree (\w+) from \S+: no register clock pins, (\d+) sinks:(.*)$")
 REGISTERS_LINE = re.compile(r"clock_report \w+ registers: (\d+) clock pins, (\d+) without a clock arrival")
 MACRO_LINE = re.compile(r"clock_report \w+ macro (\S+) on \w+: clock pins \S+ ns, \d+ registers at \S+ ns mean, advance (\S+) ns")
 OTHER_LINES = re.compile(r"clock_report \w+ (parasitics |macro clock pins on |branch |divider )")
@@ -249,6 +258,7 @@ def clock_corner(corner, returncode, output):
     for line in lines:
         print(line)
     trees = {}
+    empty_trees = {}
     advances = {}
     registers = None
     if returncode is None:
@@ -259,11 +269,17 @@ def clock_corner(corner, returncode, output):
         problems = []
     for line in lines:
         tree = TREE_LINE.match(line)
+        empty = EMPTY_TREE_LINE.match(line)
         counts = REGISTERS_LINE.match(line)
         macro = MACRO_LINE.match(line)
         if tree:
             clock, edge, count, low, high, median, skew = tree.groups()
             trees.setdefault(clock, []).append((edge, int(count), float(low), float(high), float(median), float(skew)))
+        elif empty:
+            sinks = empty.group(3).split()
+            if len(sinks) != int(empty.group(2)):
+                problems.append(line)
+            empty_trees[empty.group(1)] = [sink.rsplit(":", 1) for sink in sinks]
         elif counts:
             registers = (int(counts.group(1)), int(counts.group(2)))
         elif macro:
@@ -287,6 +303,20 @@ def clock_corner(corner, returncode, output):
     for clock, budgets in SKEW_BUDGETS.items():
         budget = budgets[corner]
         groups = trees.get(clock, [])
+
+        # A forwarded tree that feeds only its pad has no skew to judge. It is reported as not judged rather
+        # than passed, and any other sink fails it.
+        if not groups and clock in empty_trees:
+            sinks = empty_trees[clock]
+            pad = FORWARDED_TREES.get(clock)
+            names = ", ".join(f"{sink[0]} ({sink[1]})" if len(sink) == 2 else sink[0] for sink in sinks) or "nothing"
+            if pad and sinks and all(len(sink) == 2 and sink[1].startswith(pad) for sink in sinks):
+                nothing_to_judge(f"CLOCK_SKEW {clock} {corner}", f"no register on the tree, which feeds only {names}",
+                                 f"budget {budget:.3f} ns")
+            else:
+                result(f"CLOCK_SKEW {clock} {corner}", False, f"no register on the tree, which feeds {names}",
+                       f"budget {budget:.3f} ns")
+            continue
         figures = [f"{'falling edge ' if edge == 'fall' else ''}skew {skew:.3f} ns, {count} registers, "
                    f"insertion {low:.3f} to {high:.3f} ns, median {median:.3f} ns"
                    for edge, count, low, high, median, skew in groups]
@@ -370,7 +400,8 @@ def main():
 
     clock_report(odb_path, spefs)
 
-    print(f"PHYSICAL CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
+    print(f"PHYSICAL CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed"
+          + (f", {len(not_judged)} not judged ({', '.join(not_judged)})" if not_judged else ""))
     return 1 if failures else 0
 
 
diff --git a/scripts/clock_report.tcl b/scripts/clock_report.tcl
index 0374577..a34e1d9 100644
--- a/scripts/clock_report.tcl
+++ b/scripts/clock_report.tcl
@@ -134,6 +134,37 @@ proc clock_gate {net} {
   return ungated
 }
 
+# Cells that a clock reaches through the buffers and inverters of its tree, for a tree without registers.
+proc tree_sinks {net} {
+  set sinks {}
+  set queue [list $net]
+  set visited {}
+  while {[llength $queue]} {
+    set queue [lassign $queue net]
+    if {[dict exists $visited [$net getName]]} continue
+    dict set visited [$net getName] 1
+    foreach iterm [$net getITerms] {
+      if {![$iterm isInputSignal]} continue
+      set inst [$iterm getInst]
+      set master [$inst getMaster]
+      if {[$master getType] eq "CORE_ANTENNACELL"} continue
+      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]} {
+        foreach output [$inst getITerms] {
+          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
+            lappend queue [$output getNet]
+          }
+        }
+        continue
+      }
+      lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]:[$master getName]"
+    }
+    foreach bterm [$net getBTerms] {
+      lappend sinks "[$bterm getName]:port"
+    }
+  }
+  return $sinks
+}
+
 proc median {values} {
   set sorted [lsort -real $values]
   set middle [expr {[llength $sorted] / 2}]
@@ -236,10 +267,37 @@ foreach clock $clocks {
       lappend edges $edge
     }
   }
-  if {![llength $edges]} {
+  if {![llength $edges] && ![info exists source_name($clock)]} {
     puts "clock_report $corner: no register clock pin on $clock"
     continue
   }
+
+  # A tree without registers is listed with what it drives, so that the skew check can tell a forwarded
+  # clock that only feeds its pad from a tree that lost its registers.
+  if {![llength $edges]} {
+    set source [lindex [get_property [get_clocks $clock] sources] 0]
+    set net "NULL"
+    if {[string first / $source_name($clock)] < 0} {
+      set bterm [$block findBTerm $source_name($clock)]
+      if {$bterm ne "NULL"} {
+        set net [$bterm getNet]
+      }
+    } else {
+      set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
+      set iterm [$inst findITerm [get_property $source lib_pin_name]]
+      if {$iterm ne "NULL"} {
+        set net [$iterm getNet]
+      }
+    }
+    if {$net eq "NULL"} {
+      puts "clock_report $corner: no register clock pin on $clock, and no net at $source_name($clock)"
+      continue
+    }
+    set sinks [tree_sinks $net]
+    puts [format "clock_report %s tree %s from %s: no register clock pins, %d sinks: %s" \
+      $corner $clock $source_name($clock) [llength $sinks] [join $sinks " "]]
+    continue
+  }
   foreach edge $edges {
     set pairs [lsort -real -index 0 [dict get $register_pins "$clock $edge"]]
     set values [lmap pair $pairs {lindex $pair 0}]
diff --git a/signoff/teq_chip.crossings.toml b/signoff/teq_chip.crossings.toml
index ac40f32..82ed536 100644
--- a/signoff/teq_chip.crossings.toml
+++ b/signoff/teq_chip.crossings.toml
@@ -5,7 +5,7 @@
 scheme = "reset"
 from = ["rst_n"]
 modes = ["func", "mbist", "jtag"]
-reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in the core, adc, output and tap domains; the test-mode bypass is held off in these modes"
+reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in the core, adc and tap domains; the test-mode bypass is held off in these modes"
 
 [[crossing]]
 scheme = "reset"
diff --git a/signoff/teq_chip.toml b/signoff/teq_chip.toml
index 81ed645..ab70fce 100644
--- a/signoff/teq_chip.toml
+++ b/signoff/teq_chip.toml
@@ -106,7 +106,7 @@ modes = ["shift", "capture", "mbist"]
 input_ns = [0.0, 40.0]
 output_ns = [0.0, 40.0]
 
-# scan: lockup latches between the core, adc and output clock trees
+# scan: lockup latches between the core and adc clock trees
 [[allow]]
 what = "latch"
 names = ["scan_lockup_*"]
diff --git a/tests/unit/control/tb_out.sv b/tests/unit/control/tb_out.sv
index 4c0d491..ba3cefa 100644
--- a/tests/unit/control/tb_out.sv
+++ b/tests/unit/control/tb_out.sv
@@ -6,8 +6,9 @@ module tb_out;
 
   logic       clk = 1'b0;
   logic       rst_n = 1'b1;
-  logic       out_rst_n = 1'b1;
   logic       clk_div4;
+  logic       stage_update;
+  logic       port_update;
   logic       dec_we = 1'b0;
   logic [7:0] dec_addr = 8'd0;
   logic       dec_bit = 1'b0;
@@ -16,34 +17,33 @@ module tb_out;
   logic [3:0] out_data;
   logic       out_valid;
   logic       out_start;
-  logic       divider_rst_n = 1'b1;
-  logic       port_update;
 
   int errors = 0;
 
   always #(CLK_PERIOD / 2) clk = ~clk;
 
+  // the divider and the output logic share the core reset, as in teq_core
   clk_div u_clk_div (
-    .clk      (clk),
-    .rst_n       (divider_rst_n),
-    .clk_div4    (clk_div4),
-    .port_update (port_update)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .clk_div4     (clk_div4),
+    .stage_update (stage_update),
+    .port_update  (port_update)
   );
 
   out_top dut (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .dec_we    (dec_we),
-    .dec_addr  (dec_addr),
-    .dec_bit   (dec_bit),
-    .send      (send),
-    .busy      (busy),
-    .clk_div4  (clk_div4),
-    .out_rst_n (out_rst_n),
-    .port_update (port_update),
-    .out_data  (out_data),
-    .out_valid (out_valid),
-    .out_start (out_start)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .dec_we       (dec_we),
+    .dec_addr     (dec_addr),
+    .dec_bit      (dec_bit),
+    .send         (send),
+    .busy         (busy),
+    .stage_update (stage_update),
+    .port_update  (port_update),
+    .out_data     (out_data),
+    .out_valid    (out_valid),
+    .out_start    (out_start)
   );
 
   task automatic check(input bit ok, input string what);
@@ -53,12 +53,29 @@ module tb_out;
     end
   endtask
 
+  // Core edges are counted in the active region, so an edge of clk_div4 or of a register output, which
+  // comes from a nonblocking update, reads the count of the edge that made it.
+  int cycle = 0;
+  int div4_rise = -1;
+  int start_cycle = -1;
+  int busy_fall = -1;
+
+  always @(posedge clk) cycle++;
+
+  always @(posedge clk_div4) div4_rise = cycle;
+
+  always @(posedge out_start) start_cycle = cycle;
+
+  always @(negedge busy) busy_fall = cycle;
+
   // receiver: captures on the rising edge of the forwarded clock
   logic [3:0] received [$];
   int         blocks_started = 0;
   int         nibbles_in_block = 0;
   int         start_errors = 0;
 
+  always @(negedge rst_n) nibbles_in_block = 0;
+
   always @(posedge clk_div4) begin
     if (out_valid === 1'b1) begin
       if (out_start === 1'b1) begin
@@ -94,19 +111,60 @@ module tb_out;
     dec_we = 1'b0;
   endtask
 
-  // send pulse; returns the core cycles to the first nibble
-  task automatic send_block(output int latency);
+  // one write, at the edge that ends this cycle
+  task automatic write_bit(input int address, input logic value);
+    dec_we = 1'b1;
+    dec_addr = address[7:0];
+    dec_bit = value;
     @(posedge clk);
     #1;
+    dec_we = 1'b0;
+  endtask
+
+  // first rising edge of clk_div4 after the edge that takes send
+  function automatic int launch_edge(input int taken);
+    return taken + 1 + (((div4_rise - taken - 1) % 4) + 4) % 4;
+  endfunction
+
+  // Send pulse in the cycle after the edge at which clk_div4 rose PHASE core edges ago (0 to 3). Nibble 0
+  // must be launched at the first rising edge of clk_div4 after the edge that takes send, and reach the
+  // pins one core edge later.
+  task automatic send_block(input int phase, output int taken);
+    int expected;
+    @(posedge clk);
+    #1;
+    while (((cycle - div4_rise) % 4) != phase) begin
+      @(posedge clk);
+      #1;
+    end
     send = 1'b1;
+    start_cycle = -1;
     @(posedge clk);
     #1;
+    taken = cycle;
     send = 1'b0;
     check(busy === 1'b1, "busy after send");
-    latency = 0;
-    while (!(out_valid === 1'b1 && out_start === 1'b1)) begin
+    expected = launch_edge(taken) + 1;
+    while (start_cycle < 0 && cycle < taken + 8) begin
+      @(posedge clk);
+      #1;
+    end
+    check(start_cycle == expected,
+          $sformatf("send taken at edge %0d, clk_div4 %0d edges before: out_start at edge %0d, expected %0d",
+                    taken, ((taken - div4_rise) % 4 + 4) % 4, start_cycle, expected));
+  endtask
+
+  task automatic wait_idle();
+    while (busy === 1'b1) begin
+      @(posedge clk);
+      #1;
+    end
+  endtask
+
+  task automatic wait_edge(input int edge_count);
+    while (cycle < edge_count) begin
       @(posedge clk);
-      latency++;
+      #1;
     end
   endtask
 
@@ -126,18 +184,41 @@ module tb_out;
     expected_bits.delete();
   endtask
 
-  task automatic domain_reset(input bit core, input bit output_domain, input realtime length);
+  // Reset released just after a core edge. Busy must fall exactly three edges later, and a send in the
+  // first cycle after the release is ignored. With take_first, a send in the first cycle after busy
+  // falls must be taken.
+  task automatic reset_pulse(input realtime length, input bit take_first);
+    int released;
     @(posedge clk);
     #1;
-    if (core) rst_n = 1'b0;
-    if (output_domain) out_rst_n = 1'b0;
+    rst_n = 1'b0;
+    #1;
+    check(out_valid === 1'b0 && out_start === 1'b0 && out_data === 4'd0, "outputs cleared at once by reset");
+    check(busy === 1'b1, "busy in reset");
     #length;
     @(posedge clk);
     #1;
     rst_n = 1'b1;
-    @(posedge clk_div4);
+    released = cycle;
+    busy_fall = -1;
+    send = 1'b1;
+    @(posedge clk);
     #1;
-    out_rst_n = 1'b1;
+    send = 1'b0;
+    wait_edge(released + 3);
+    check(busy_fall == released + 3, $sformatf("busy fell at edge %0d, %0d after the release, expected 3",
+                                               busy_fall, busy_fall - released));
+    if (take_first) begin
+      send = 1'b1;
+      @(posedge clk);
+      #1;
+      send = 1'b0;
+      check(busy === 1'b1, "send taken in the first cycle after busy falls");
+    end else begin
+      repeat (12) @(posedge clk);
+      #1;
+      check(out_valid === 1'b0 && start_errors == 0, "send in the first cycle after reset ignored");
+    end
   endtask
 
   initial begin
@@ -148,50 +229,33 @@ module tb_out;
 
   initial begin
     logic [251:0] bits;
-    int latency;
-    int busy_cycles;
+    logic [251:0] changed;
+    int taken;
+    int launch;
 
     #5;
     rst_n = 1'b0;
-    out_rst_n = 1'b0;
-    divider_rst_n = 1'b0;
     #1100;
     check((^{busy, out_data, out_valid, out_start}) !== 1'bx, "outputs known in reset");
     check(busy === 1'b1 && out_valid === 1'b0, "busy and idle in reset");
     @(posedge clk);
     #1;
-    divider_rst_n = 1'b1;
     rst_n = 1'b1;
-
-    // send in the first cycle after the core reset: the output domain is
-    // still in reset, so busy is high and the pulse is ignored
-    send = 1'b1;
-    @(posedge clk);
-    #1;
-    send = 1'b0;
-    check(busy === 1'b1, "busy while the output domain is in reset");
-    @(posedge clk_div4);
-    #1;
-    out_rst_n = 1'b1;
     repeat (20) @(posedge clk);
-    check(busy === 1'b0, "busy falls after both resets");
-    check(received.size() == 0, "send during reset ignored");
+    check(busy === 1'b0, "busy falls after reset");
+    check(received.size() == 0, "no output after reset");
 
-    // blocks in order, bit 4m on out_data[0]
+    // blocks in order, bit 4m on out_data[0], a send in each phase of clk_div4
     for (int k = 0; k < 4; k++) begin
       for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
       if (k == 0) bits = {63{4'b0001}};
       write_block(bits);
       expected_bits.push_back(bits);
-      #($urandom_range(0, 8680) / 1000.0);
-      send_block(latency);
-      check(latency >= 2 && latency <= 5, $sformatf("first nibble %0d cycles after send", latency));
-      busy_cycles = 0;
-      while (busy === 1'b1) begin
-        @(posedge clk);
-        busy_cycles++;
-      end
-      check(busy_cycles >= 247 && busy_cycles <= 251, $sformatf("busy %0d cycles after the first nibble", busy_cycles));
+      busy_fall = -1;
+      send_block(k, taken);
+      wait_idle();
+      check(busy_fall == launch_edge(taken) + 4 * 62 + 1,
+            $sformatf("busy fell %0d edges after nibble 62 was launched", busy_fall - launch_edge(taken) - 4 * 62));
       @(posedge clk);
     end
     repeat (8) @(posedge clk);
@@ -202,7 +266,7 @@ module tb_out;
     for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
     write_block(bits);
     expected_bits.push_back(bits);
-    send_block(latency);
+    send_block(1, taken);
     repeat (40) begin
       @(posedge clk);
       #1;
@@ -211,8 +275,7 @@ module tb_out;
     @(posedge clk);
     #1;
     send = 1'b0;
-    while (busy === 1'b1) @(posedge clk);
-    #1;
+    wait_idle();
     send = 1'b1;
     @(posedge clk);
     #1;
@@ -222,44 +285,38 @@ module tb_out;
     compare_output("send while busy and back to back");
     check(start_errors == 0, "out_start and idle levels");
 
-    // core reset alone in mid-block: the block already launched completes
+    // Decoder writes during a send: a write at the edge that launches nibble m is not in it, and a write
+    // one edge earlier is.
     for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
     write_block(bits);
-    send_block(latency);
-    repeat (50) @(posedge clk);
-    domain_reset(1'b1, 1'b0, 1100);
-    check(busy === 1'b1, "busy after core reset while the block is sent");
-    while (busy === 1'b1) @(posedge clk);
+    changed = bits;
+    send_block(2, taken);
+    launch = launch_edge(taken);
+    wait_edge(launch + 4 * 10 - 2);
+    write_bit(4 * 10, ~bits[4 * 10]);
+    changed[4 * 10] = ~bits[4 * 10];
+    wait_edge(launch + 4 * 20 - 1);
+    write_bit(4 * 20 + 3, ~bits[4 * 20 + 3]);
+    wait_idle();
     repeat (8) @(posedge clk);
-    expected_bits.push_back(bits);
-    compare_output("core reset alone");
+    expected_bits.push_back(changed);
+    compare_output("decoder writes while sending");
+    check(start_errors == 0, "out_start and idle levels");
 
-    // output reset alone in mid-block: cut off, busy high until release
-    send_block(latency);
+    // reset in mid-block: cut off, busy until three edges after the release
+    for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
+    write_block(bits);
+    send_block(3, taken);
     repeat (50) @(posedge clk);
-    #1;
-    out_rst_n = 1'b0;
-    #1;
-    check(out_valid === 1'b0 && out_start === 1'b0 && out_data === 4'd0, "outputs cleared by output reset");
-    repeat (4) @(posedge clk);
-    check(busy === 1'b1, "busy while the output domain is in reset");
-    #1100;
-    @(posedge clk_div4);
-    #1;
-    out_rst_n = 1'b1;
-    repeat (8) @(posedge clk);
-    check(busy === 1'b0, "busy falls after output reset");
+    reset_pulse(1100, 1'b0);
+    check(received.size() > 8 && received.size() < 63, $sformatf("%0d nibbles before the reset", received.size()));
+    for (int m = 0; m < received.size(); m++) begin
+      check(received[m] == bits[4 * m +: 4], $sformatf("nibble %0d before the reset", m));
+    end
     received.delete();
-    nibbles_in_block = 0;
 
-    // a send in the first cycle after both resets end is taken whole
-    domain_reset(1'b1, 1'b1, 1100);
-    while (busy === 1'b1) @(posedge clk);
-    #1;
-    send = 1'b1;
-    @(posedge clk);
-    #1;
-    send = 1'b0;
+    // a send in the first cycle in which busy is low is taken whole
+    reset_pulse(100, 1'b1);
     expected_bits.push_back(bits);
     repeat (300) @(posedge clk);
     compare_output("send right after reset");
