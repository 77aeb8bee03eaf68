diff -ruN a/model/sortpack_model.py b/model/sortpack_model.py
--- a/model/sortpack_model.py	2026-12-21 06:28:51.336843918 +0000
+++ b/model/sortpack_model.py	2026-12-21 06:32:36.121818051 +0000
@@ -10,6 +10,11 @@
 PUT = 0
 ADD = 1
 
+# REGISTERS
+ID_VALUE = 0x53500002
+CTRL_RESET = 0x00002D01
+CTRL_BITS = 0x00013F01
+
 
 # ADDRESS FIELDS
 
@@ -25,6 +30,12 @@
     return address & 0x1FFFFF
 
 
+def ctrl_fields(ctrl):
+    """(enable, max_entries, engine) of a CTRL value; the bits not listed are dropped."""
+    ctrl &= CTRL_BITS
+    return ctrl & 1, (ctrl >> 8) & 0x3F, (ctrl >> 16) & 1
+
+
 def effective_max_entries(max_entries):
     if max_entries == 0 or max_entries > MAX_ENTRIES:
         return MAX_ENTRIES
@@ -65,11 +76,12 @@
 
 # PACKET WORDS
 
-def header_word(address, operation, last, count, tag, sequence):
+def header_word(address, operation, last, count, tag, sequence, engine=0):
     word = node_of(address)
     word |= page_of(address) << 16
     word |= (operation & 1) << 27
     word |= (1 if last else 0) << 28
+    word |= (engine & 1) << 29
     word |= (count & 0xFF) << 32
     word |= (tag & 0xFF) << 48
     word |= (sequence & 0xFF) << 64
@@ -86,13 +98,13 @@
     return words
 
 
-def vector_words(elements, operation, max_entries=MAX_ENTRIES, tag=0, sequence=0):
+def vector_words(elements, operation, max_entries=MAX_ENTRIES, tag=0, sequence=0, engine=0):
     """(tuser, tlast, tdata) for every word that a vector sends."""
     packets = split_packets(merge_entries(elements, operation), max_entries)
     words = []
     for number, packet in enumerate(packets):
         last = number == len(packets) - 1
-        words.append((1, 0, header_word(packet[0][0], operation, last, len(packet), tag, sequence)))
+        words.append((1, 0, header_word(packet[0][0], operation, last, len(packet), tag, sequence, engine)))
         body = body_words(packet)
         for position, word in enumerate(body):
             words.append((0, 1 if position == len(body) - 1 else 0, word))
@@ -179,14 +191,14 @@
             self._close()
 
 
-def stream_words(beats, max_entries=MAX_ENTRIES, tag=0):
+def stream_words(beats, max_entries=MAX_ENTRIES, tag=0, engine=0):
     """Every word that a stream of beats sends, from a core reset on, and the ingress state."""
     ingress = Ingress()
     for beat in beats:
         ingress.beat(*beat)
     words = []
     for sequence, (elements, operation) in enumerate(ingress.vectors):
-        words += vector_words(elements, operation, max_entries, tag, sequence & 0xFF)
+        words += vector_words(elements, operation, max_entries, tag, sequence & 0xFF, engine)
     return words, ingress
 
 
@@ -292,6 +304,14 @@
     assert words[1] == (0, 1, (0x1FFFFF << 64) | MASK64)
     assert len(vector_words([(address(0, i, 0), 0) for i in range(256)], PUT)) == 512
 
+    # engine number in header bit 29, nothing else moves
+    engine_words = vector_words([(address(0xABCD, 0x3FF, 0x1FFFFF), MASK64)], ADD, 45, 0x5A, 0x11, engine=1)
+    assert engine_words[0] == (1, 0, words[0][2] | (1 << 29))
+    assert engine_words[1:] == words[1:]
+    assert ctrl_fields(CTRL_RESET) == (1, 45, 0)
+    assert ctrl_fields(0xFFFFFFFF) == (1, 63, 1)
+    assert ctrl_fields(0x00010000) == (0, 0, 1)
+
     # host rules
     beats = vector_beats([(address(1, 1, 8 * i), i) for i in range(300)], PUT)
     words, ingress = stream_words(beats)
@@ -310,6 +330,7 @@
     commands.add_parser("check", help="run the model's own checks")
     show = commands.add_parser("show", help="print the words of the directed stream")
     show.add_argument("--limit", type=int, default=40)
+    show.add_argument("--engine", type=int, choices=(0, 1), default=0)
     arguments = parser.parse_args(argv)
 
     if arguments.command == "check":
@@ -318,7 +339,7 @@
         beats, words, ingress = write_cases(arguments.folder)
         print(f"{len(beats)} beats, {len(ingress.vectors)} vectors, {len(words)} words written to {arguments.folder}")
     else:
-        words, _ = stream_words(directed_stream())
+        words, _ = stream_words(directed_stream(), engine=arguments.engine)
         for user, last, data in words[:arguments.limit]:
             print(f"{user} {last} {data:064x}")
 
