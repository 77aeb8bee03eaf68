diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,6 +8,27 @@
 configuration registers is specified here. Timing figures are in cycles of the
 clock named with them.
 
+Two revisions are described, told apart by the value of the ``ID`` register.
+They differ only in the engine number.
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``ID``
+     - release
+     - engine number
+   * - ``0x53500001``
+     - 1.1
+     - none: ``CTRL`` bit 16 reads zero and ignores writes, header bit 29 is zero
+   * - ``0x53500002``
+     - 1.2
+     - ``CTRL.engine`` (bit 16), carried in header bit 29
+
+A NIC carries two engines, one for each host port, and both feed the same
+transmit queues. The far end returns completions to the engine that sent a
+packet, so from ``0x53500002`` on the header names that engine. Fields that
+only ``0x53500002`` has are marked with that value below.
+
 Ports
 -----
 
@@ -262,7 +283,9 @@
      - operation, 0 put, 1 add
    * - 28
      - last packet of the vector
-   * - 31:29
+   * - 29
+     - ``CTRL.engine`` of the vector (``0x53500002``; zero in ``0x53500001``)
+   * - 31:30
      - zero
    * - 39:32
      - entry count, 1 to 45
@@ -378,13 +401,13 @@
    * - 0
      - ``ID``
      - read
-     - ``0x53500001``
+     - ``0x53500002`` (``0x53500001`` in release 1.1)
      - 31:0 identifier
    * - 1
      - ``CTRL``
      - read, write
      - ``0x00002D01``
-     - 0 ``enable``; 13:8 ``max_entries``
+     - 0 ``enable``; 13:8 ``max_entries``; 16 ``engine`` (``0x53500002``)
    * - 2
      - ``TAG``
      - read, write
@@ -412,17 +435,19 @@
      - elements taken into vectors
 
 Other register numbers read as zero and ignore writes, and so do the bits not
-listed. A ``max_entries`` of 0 or above 45 acts as 45 and reads back as
-written. Writes to ``ID`` and to the counters are ignored.
-
-``CTRL`` and ``TAG`` are the configuration. The ring side offers it to the
-core after every register write and after a ring reset, and the core asks for
-it after a core reset. The core takes the whole set at once. A vector uses the
-configuration that the core holds when the vector's first beat is accepted, so
-a ring write that arrives while a vector is open takes effect from the next
-vector on. The core holds a write's configuration at most 4 ``ring_clk``
-cycles plus 8 ``clk`` cycles after the ``ring_clk`` edge that takes its
-fourth flit.
+listed. ``CTRL.engine`` is the number of the engine, 0 or 1, which the header
+of every packet carries so that the far end can return completions to it. A
+``max_entries`` of 0 or above 45 acts as 45 and reads back as written. Writes
+to ``ID`` and to the counters are ignored.
+
+``CTRL`` and ``TAG`` are the configuration, ``CTRL.engine`` included. The ring
+side offers it to the core after every register write and after a ring reset,
+and the core asks for it after a core reset. The core takes the whole set at
+once. A vector uses the configuration that the core holds when the vector's
+first beat is accepted, so a ring write that arrives while a vector is open
+takes effect from the next vector on. The core holds a write's configuration
+at most 4 ``ring_clk`` cycles plus 8 ``clk`` cycles after the ``ring_clk``
+edge that takes its fourth flit.
 
 The counters and the error counts live in the core and count from a core
 reset. The core sends them to the ring side as one snapshot at a time.
