diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -415,8 +415,8 @@
      - W1
      -
      - 1
-     - CLEAR. Writing 1 clears the five counters and pulses
-       ``clear_counters`` for one core cycle. Reads 0.
+     - CLEAR. Writing 1 restarts the five counters from the clearing
+       cycle and pulses ``clear_counters`` for one core cycle. Reads 0.
    * - 0x02
      - ITERATIONS
      - RW
@@ -505,9 +505,13 @@
      - 15:0
      - Front end windows clamped. Saturates at 0xFFFF.
 
-A counter adds 1 in every core cycle in which its event pulse is high. An
-event in the cycle whose closing edge applies CLEAR is lost, because the
-clear wins. STATUS and LAST_ITER show their inputs as they are in the
+A counter adds 1 in every core cycle in which its event pulse is high. After
+CLEAR, a counter holds the number of its events from the cycle whose closing
+edge applies the clear onwards. An event in that cycle is therefore counted,
+and a clear that lands in the core cycle of an event, or one cycle before
+it, leaves the counter at 1, while a clear one cycle after the event leaves
+it at 0. In release 2.0 the clear won and an event in the clearing cycle was
+lost. STATUS and LAST_ITER show their inputs as they are in the
 cycle in which a frame takes the register value.
 
 TAP
@@ -539,7 +543,7 @@
    * - 0x1
      - IDCODE
      - device identification, 32 bits
-     - 0x07E51001
+     - 0x17E51001
      - no effect
    * - 0x8
      - TEST_MODE
@@ -565,11 +569,13 @@
      - 0
      - no effect
 
-The IDCODE fields are version 0 (bits 31:28), part number 0x7E51 (bits
+The IDCODE fields are version 1 (bits 31:28), part number 0x7E51 (bits
 27:12, the value of the CHIP_ID register), manufacturer 0 (bits 11:1) and
-bit 0 at 1. The version bits come from four tie-low cells
+bit 0 at 1. The version bits come from four tie cells
 (``u_core.u_tap.u_version``), each placed beside a spare group's tie-high,
-so that a metal-only revision changes a bit by moving one connection. The
+so that a metal-only revision changes a bit by moving one connection.
+Release 2.1 moves bit 28 to the tie-high beside it. Bits 31:29 stay on
+their tie-low cells, and releases 1.0 to 2.0 read version 0. The
 other fields are the ``IDCODE`` parameter of ``tap_top``. The manufacturer
 field holds no JEDEC code yet, so a code assigned at integration needs a new
 netlist.
@@ -710,8 +716,8 @@
      - The sequencer takes the value before the write. A write one edge
        earlier is taken.
    * - CLEAR while events are counted
-     - Clear wins. An event in the clearing cycle is lost, and events from
-       the next cycle on are counted.
+     - The event in the clearing cycle is counted, and so are events from
+       the next cycle on.
    * - SPI read of a counter that is counting
      - All 16 bits come from one core cycle.
    * - BIST start while the BIST or the sequencer is busy
diff -ru a/doc/spec/system.rst b/doc/spec/system.rst
--- a/doc/spec/system.rst
+++ b/doc/spec/system.rst
@@ -257,3 +257,11 @@
 the next step is prepared. ``LAST_ITER`` takes the completed iteration count
 when the output of a data block starts, and ``BLOCKS`` counts the block when
 its output has left.
+
+Releases
+--------
+
+Release 2.1 is a metal-only revision of release 2.0. Its IDCODE reads
+version 1 (0x17E51001), and the five event counters count an event in the
+cycle whose closing edge applies ``CONTROL.CLEAR``, where release 2.0 lost
+it. The register and TAP details are in the interface specification.
diff -ru a/rtl/spi_counter.sv b/rtl/spi_counter.sv
--- a/rtl/spi_counter.sv
+++ b/rtl/spi_counter.sv
@@ -25,7 +25,7 @@
     if (!rst_n) begin
       count <= 16'd0;
     end else if (clear) begin
-      count <= 16'd0;
+      count <= {15'b0, event_pulse};
     end else begin
       count <= count + 16'd1;
     end
diff -ru a/rtl/spi_top.sv b/rtl/spi_top.sv
--- a/rtl/spi_top.sv
+++ b/rtl/spi_top.sv
@@ -281,7 +281,7 @@
     end
   end
 
-  // event counters; a clear in the same cycle as an event wins
+  // event counters, which count an event in the clearing cycle
   assign clear = write_strobe && (addr_q == ADDR_CONTROL) && write_data[1];
 
   spi_counter #(.SATURATE(1'b0)) u_count_blocks (
diff -ru a/rtl/version_tie.sv b/rtl/version_tie.sv
--- a/rtl/version_tie.sv
+++ b/rtl/version_tie.sv
@@ -4,8 +4,8 @@
 
   // The version is drawn from kit tie cells rather than constants, so that a metal-only revision can
   // move one bit to the tie-high of the spare group placed beside it.
-  sg13g2_tielo u_bit0 (
-    .L_LO (version[0])
+  sg13g2_tiehi u_bit0 (
+    .L_HI (version[0])
   );
 
   sg13g2_tielo u_bit1 (
