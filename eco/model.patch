diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 00:28:44.321218119 +0000
+++ b/model/README.rst	2026-12-22 00:29:41.939132861 +0000
@@ -24,6 +24,8 @@
      - checks the model and that the inputs match it (about 10 s), ends with ``SELFTEST PASS``
    * - ``PYTHONPATH=model python3 -m dm_model index 33333222221111100000``
      - composition, type index, class, rank and index of one block
+   * - ``PYTHONPATH=model python3 -m dm_model realign tests/cases/vectors_stimulus.hex``
+     - the input cycles of a stimulus file that realign the frame, and whether ``ERROR[3]`` must be set
 
 Modules
 -------
@@ -38,12 +40,17 @@
    * - ``tables``
      - the realistic, short, long and random table sets, their register writes, and the staging that rebuilds tables from writes
    * - ``stream``
-     - input capture with its drop and restart rules, round-robin dispatch with marks, index of a block, output bit stream
+     - input capture with its drop and restart rules and the realignments among them, round-robin dispatch with marks, index of a block, output bit stream
    * - ``cases``
      - the files in ``tests/cases``
    * - ``selftest``
      - the self-test
 
+A realignment is a valid cycle with a block start while the capture is
+aligned and at phase 1 to 4. The first alignment and a block start at
+phase 0 are not realignments. Any realignment in a stream means that
+``ERROR[3]`` must be set after it.
+
 The index of a block is always formed from the loaded count banks, the way
 an engine forms it, so a random count bank set is predicted as well as the
 multinomial one. The self-test holds the two ways of ranking equal on the
diff -ruN a/model/dm_model/__main__.py b/model/dm_model/__main__.py
--- a/model/dm_model/__main__.py	2026-12-22 00:28:44.321439879 +0000
+++ b/model/dm_model/__main__.py	2026-12-22 00:29:44.697698396 +0000
@@ -55,6 +55,19 @@
     return 0 if selftest.run(arguments.cases) else 1
 
 
+def list_realignments(arguments):
+    cycles = []
+    for line in selftest.read_hex(arguments.stimulus):
+        control, word = int(line[0], 16), int(line[2:].replace("_", ""), 16)
+        cycles.append(stream.Cycle(control & 1, control >> 1, stream.lanes_of(word)))
+    realigned = stream.realignments(cycles)
+    print(f"{len(cycles)} input cycles, realignments: {len(realigned)}")
+    for number in realigned:
+        print(f"realignment in input cycle {number}")
+    print("ERROR[3] must be set" if realigned else "ERROR[3] must stay clear")
+    return 0
+
+
 def index_block(arguments):
     table_set = TABLE_SETS[arguments.tables]()
     amplitudes = [int(digit) for digit in arguments.amplitudes]
@@ -78,6 +91,9 @@
     check = commands.add_parser("selftest", help="check the model and, with --cases, the generated inputs")
     check.add_argument("--cases", default=None)
     check.set_defaults(action=run_selftest)
+    realign = commands.add_parser("realign", help="input cycles of a stimulus file that realign the frame")
+    realign.add_argument("stimulus", nargs="?", default="tests/cases/vectors_stimulus.hex")
+    realign.set_defaults(action=list_realignments)
     single = commands.add_parser("index", help="index of one block")
     single.add_argument("--tables", choices=sorted(TABLE_SETS), default="realistic")
     single.add_argument("amplitudes", help="20 digits 0..3, first amplitude first")
diff -ruN a/model/dm_model/selftest.py b/model/dm_model/selftest.py
--- a/model/dm_model/selftest.py	2026-12-22 00:28:44.321567377 +0000
+++ b/model/dm_model/selftest.py	2026-12-22 00:29:00.033053351 +0000
@@ -157,6 +157,38 @@
     expect(any(result.raw_length > 40 for result in results), "no random-table block has a raw length above 40")
 
 
+def check_realignments():
+    lanes = list(range(4)) * 8
+
+    def cycles_of(pattern):
+        kinds = {"-": (0, 0), "v": (1, 0), "s": (1, 1), "x": (0, 1)}
+        return [stream.Cycle(*kinds[symbol], lanes) for symbol in pattern]
+
+    # First alignment, then a cut at each of the phases 1 to 4
+    for phase in range(1, stream.PHASES):
+        pattern = "-vs" + "v" * (phase - 1) + "s" + "vvvv"
+        expect(stream.realignments(cycles_of(pattern)) == [2 + phase], f"cut at phase {phase} is not a realignment")
+
+    # A block start at phase 0, after a whole frame, and the first alignment
+    expect(stream.realignments(cycles_of("vvsvvvvsvvvv")) == [], "a block start at phase 0 is a realignment")
+    expect(stream.realignments(cycles_of("svvvv" "svvvv" "vvvvv" "svvvv")) == [], "a frame with and without block start differs")
+    expect(stream.realignments(cycles_of("v-vs")) == [], "the first alignment is a realignment")
+
+    # Idle cycles and a block start without valid leave the phase alone
+    expect(stream.realignments(cycles_of("sv--vx-s")) == [7], "idle cycles move the phase")
+    expect(stream.realignments(cycles_of("svvvv-x-s")) == [], "a block start without valid counts")
+    expect(stream.realignments(cycles_of("ssss")) == [1, 2, 3], "consecutive block starts differ")
+
+    # Dispatch stays as before, and each cut drops the incomplete block of its frame
+    for phase in range(1, stream.PHASES):
+        cycles = cycles_of("s" + "v" * (phase - 1) + "s" + "vvvv")
+        blocks = stream.dispatch(stream.capture(cycles))
+        realigned = []
+        expect(stream.dispatch(stream.capture(cycles, realigned)) == blocks, "collecting realignments changes dispatch")
+        expect(realigned == [phase], f"cut at phase {phase} collected as {realigned}")
+        expect(len(blocks) == [1, 3, 4, 6][phase - 1] + 8, f"cut at phase {phase} dispatches {len(blocks)} blocks")
+
+
 def read_hex(path):
     lines = []
     for line in Path(path).read_text().splitlines():
@@ -191,6 +223,8 @@
         stimulus.append(stream.Cycle(control & 1, control >> 1, stream.lanes_of(word)))
     expected = read_hex(directory / "vectors_expected.hex")
     results = stream.run(stimulus, decoded)
+    realigned = stream.realignments(stimulus)
+    expect(realigned == [26], f"the stimulus realigns in cycles {realigned}, expected the restart in cycle 26 only")
     expect(len(results) == len(expected), f"{len(results)} blocks, {len(expected)} expected")
     for result, line in zip(results, expected):
         partition, mark, length, index = (int(field, 16) for field in line.split("_"))
@@ -210,6 +244,7 @@
         ("realistic code classes and tags", lambda: check_realistic_code(tables.realistic_code())),
         ("register images of every table set", check_images),
         ("capture, dispatch and marks", check_stream),
+        ("realignments: cut at phase 1 to 4, start at phase 0, first alignment", check_realignments),
     ]
     if cases_directory:
         checks.append((f"{cases_directory} matches its generator", lambda: check_case_files(cases_directory)))
diff -ruN a/model/dm_model/stream.py b/model/dm_model/stream.py
--- a/model/dm_model/stream.py	2026-12-22 00:28:44.321615064 +0000
+++ b/model/dm_model/stream.py	2026-12-22 00:28:51.571919663 +0000
@@ -52,7 +52,8 @@
 
 
 # Capture: frame alignment, block assembly, drops and restarts
-def capture(cycles):
+# A block start while aligned at phase 1 to 4 cuts the frame short, and its cycle goes into realigned.
+def capture(cycles, realigned=None):
     dispatching = []
     aligned = False
     phase = 0
@@ -61,6 +62,8 @@
     for number, cycle in enumerate(cycles):
         completed = []
         if cycle.valid and cycle.block_start:
+            if aligned and phase != 0 and realigned is not None:
+                realigned.append(number)
             aligned = True
             phase = 0
         if cycle.valid and aligned:
@@ -79,6 +82,13 @@
     return dispatching
 
 
+# Input cycles that set ERROR[3]
+def realignments(cycles):
+    realigned = []
+    capture(cycles, realigned)
+    return realigned
+
+
 # Round-robin dispatch, marking the last block before a cycle with no dispatch
 def dispatch(dispatching, ends_idle=True):
     blocks = []
