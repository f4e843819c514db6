diff --git a/model/dnr_model.py b/model/dnr_model.py
--- a/model/dnr_model.py
+++ b/model/dnr_model.py
@@ -63,6 +63,9 @@
 VX_RANGE = 8
 VY_RANGE = 3
 
+# bit 32 of a configuration packet's second beat, clear_error (release 1.2)
+CLEAR_ERROR = 1 << 32
+
 
 @dataclass(frozen=True)
 class Config:
@@ -184,6 +187,7 @@
 class StreamState:
     config: Config = field(default_factory=Config)
     error: bool = False
+    clears: int = 0
     tiles: list = field(default_factory=list)
     groups: dict = field(default_factory=dict)
     tile_column: int = 0
@@ -221,6 +225,13 @@
     state.config = Config(width, height, (head >> 16) & 1,
                           tuple((weights >> (8 * c)) & 0xFF for c in range(4)))
 
+    # clear_error acts only with a packet that takes effect. Every error source acts on another beat than the
+    # packet's last one, so in stream order an error comes before or after the clear, never with it.
+    if weights & CLEAR_ERROR:
+        if state.error:
+            state.clears += 1
+        state.error = False
+
 
 def decode_records(words, count, state):
     vectors = np.zeros((count, 4, 2), dtype=np.int64)
@@ -384,6 +395,7 @@
     error: bool
     tiles: int
     outputs: list
+    clears: int = 0
 
 
 def run(beats):
@@ -407,7 +419,7 @@
         outputs.append(output)
         out_beats += tile_beats(output, tile.first_in_plane)
 
-    return Result(out_beats, state.error, len(outputs), outputs)
+    return Result(out_beats, state.error, len(outputs), outputs, state.clears)
 
 
 # --------------------------------------------------------------
@@ -458,8 +470,10 @@
         handle.write("\n".join(lines) + "\n")
 
 
-def pack_input(beats):
-    return [(tlast << 130) | (tuser << 128) | tdata for tlast, tuser, tdata in beats]
+def pack_input(beats, waits=()):
+    """Bit 131 marks a beat that the testbench offers only once the block is idle."""
+    return [(int(index in waits) << 131) | (tlast << 130) | (tuser << 128) | tdata
+            for index, (tlast, tuser, tdata) in enumerate(beats)]
 
 
 def pack_output(beats):
@@ -473,7 +487,7 @@
     result = run(read_input(arguments[0]))
     if len(arguments) == 2:
         write_hex(arguments[1], pack_output(result.beats), OUTPUT_DIGITS)
-    print(f"tiles {result.tiles} beats {len(result.beats)} status_error {int(result.error)}")
+    print(f"tiles {result.tiles} beats {len(result.beats)} status_error {int(result.error)} clears {result.clears}")
     return 0
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,18 +102,25 @@
 class Stream:
     def __init__(self):
         self.beats = []
+        self.waits = set()
 
-    def packet(self, kind, words):
+    def packet(self, kind, words, wait=False):
+        """wait: the testbench offers the packet only once the block is idle."""
+        if wait:
+            self.waits.add(len(self.beats))
         for index, word in enumerate(words):
             self.beats.append((int(index == len(words) - 1), kind, word))
 
 
-def config_words(rng, width, height, bypass, weights, junk=False):
+def config_words(rng, width, height, bypass, weights, junk=False, clear=False):
     head = width | (height << 8) | (bypass << 16)
     tail = weights[0] | (weights[1] << 8) | (weights[2] << 16) | (weights[3] << 24)
     if junk:
+        # bit 32 of the second beat is clear_error from release 1.2 on and is never filled at random
         head |= int(rng.integers(0, 1 << 62)) << 17
-        tail |= int(rng.integers(0, 1 << 62)) << 32
+        tail |= (int(rng.integers(0, 1 << 62)) << 32) & ~model.CLEAR_ERROR
+    if clear:
+        tail |= model.CLEAR_ERROR
     return [head, tail]
 
 
@@ -245,8 +252,8 @@
             first = column == 0
             if first and case.tiles and not case.second_stripe:
                 case.second_stripe = len(stream.beats)
-            for kind, words in plan.before.get(tile, []):
-                stream.packet(kind, words)
+            for packet in plan.before.get(tile, []):
+                stream.packet(*packet)
 
             # records
             records = tile_records(rng, scene, stripe, column, first, plan.motion.get(tile, motion))
@@ -263,8 +270,8 @@
                 words = sample_words(group_rows(scene, stripe, group), rng if plan.junk else None)
                 edit = plan.samples.get((tile_base + stripe * width, group), lambda w: w)
                 stream.packet(model.SAMPLE_PACKET, edit(words))
-                for kind, extra in plan.after_group.get((tile_base + stripe * width, group), []):
-                    stream.packet(kind, extra)
+                for packet in plan.after_group.get((tile_base + stripe * width, group), []):
+                    stream.packet(*packet)
             sent = last + 1
 
             case.tiles += 1
@@ -399,19 +406,197 @@
 
 
 # --------------------------------------------------------------
+# Cases of the error clear (release 1.2)
+# --------------------------------------------------------------
+
+# A packet marked wait is offered once the block is idle, so no earlier beat waits in the skid buffer and the
+# testbench checks the edge at which status_error changes. Unmarked packets follow the beat before at once.
+
+def reserved_packet(rng):
+    return (model.RESERVED_PACKET, [int(rng.integers(0, 1 << 63))])
+
+
+def config_packet(rng, width, height, bypass, weights, wait=False, junk=False, clear=False):
+    return (model.CONFIG_PACKET, config_words(rng, width, height, bypass, weights, junk=junk, clear=clear), wait)
+
+
+def clamped_block(block=10, noise=12):
+    """One record whose vector to frame t-1 lies outside the range."""
+    return {block: ([(12, -5), (1, 0), (2, 1)], noise)}
+
+
+def case_clear_sources(rng):
+    case = Case()
+    scene = make_scene(rng, 64, 32, 6.0, 60.0, (1, 0), (1, 1))
+    plan = Plan()
+    weights = (0, 22, 24, 26)
+
+    # a clear with no error pending, then a clear after a reserved packet and after a short configuration
+    plan.before[0] = [config_packet(rng, 2, 1, 0, weights, clear=True),
+                      reserved_packet(rng),
+                      config_packet(rng, 2, 1, 0, weights, wait=True, clear=True),
+                      (model.CONFIG_PACKET, config_words(rng, 2, 1, 0, weights)[:1], True),
+                      config_packet(rng, 2, 1, 0, weights, wait=True, clear=True)]
+
+    # a clamped vector in tile 0, cleared before tile 1 with new weights; a sample group of tile 1 cut short,
+    # cleared after the last group
+    plan.blocks[0] = clamped_block()
+    plan.before[1] = [config_packet(rng, 2, 1, 0, (0, 30, 40, 50), wait=True, clear=True)]
+    plan.samples[(0, 6)] = short(120)
+    plan.after_group[(0, 7)] = [config_packet(rng, 2, 1, 0, (0, 30, 40, 50), wait=True, clear=True)]
+    send_plane(case, rng, scene, 2, 1, Motion(), plan)
+    return case
+
+
+def case_clear_bit_zero(rng):
+    case = Case()
+    stream = case.stream
+    weights = (0, 22, 22, 22)
+
+    # configurations with the bit at 0, the second with its other unused bits at random, leave the error set
+    stream.packet(*reserved_packet(rng))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, junk=True))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, clear=True))
+
+    # after the clear, an error from a short configuration that configurations with the bit at 0 leave set
+    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, weights)[:1], wait=True)
+    stream.packet(*config_packet(rng, 1, 1, 1, (0, 9, 9, 9), wait=True, junk=True))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True))
+    return case
+
+
+def case_clear_race(rng):
+    case = Case()
+    stream = case.stream
+    weights = (0, 22, 22, 22)
+
+    # every beat follows the one before at once: an error just before each clearing packet, and a reserved
+    # packet or a short configuration just after one
+    stream.packet(*reserved_packet(rng))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
+    stream.packet(*reserved_packet(rng))
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
+    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, weights)[:1])
+    stream.packet(*config_packet(rng, 1, 1, 0, weights, clear=True))
+    return case
+
+
+def case_clear_dropped(rng):
+    case = Case()
+    stream = case.stream
+    weights = (0, 22, 22, 22)
+    clear = model.CLEAR_ERROR
+
+    def dropped():
+        # short with the bit in its only beat, zero width, zero height, and three and four beats long with the bit
+        # in every beat after the first
+        head, tail = config_words(rng, 1, 1, 0, weights, clear=True)
+        return [[head | clear], [head & ~0xFF, tail], [head & ~0xFF00, tail], [head, tail, tail | (1 << 127)],
+                [head, tail, tail | (1 << 127), tail]]
+
+    # with status_error at 0 each dropped packet sets it, and a clear follows it
+    for words in dropped():
+        stream.packet(model.CONFIG_PACKET, words, wait=True)
+        stream.packet(*config_packet(rng, 1, 1, 0, weights, wait=True, clear=True))
+
+    # with an error pending each dropped packet clears nothing
+    stream.packet(*reserved_packet(rng))
+    for words in dropped():
+        stream.packet(model.CONFIG_PACKET, words, wait=True)
+    return case
+
+
+def case_clear_pairs(rng):
+    case = Case()
+    scene = make_scene(rng, 64, 32, 8.0, 80.0, (1, 1), (-1, 0))
+    plan = Plan()
+
+    # the first of two packets clears and the second sets tile 0; then the second clears and sets tile 1
+    plan.before[0] = [reserved_packet(rng),
+                      config_packet(rng, 2, 1, 1, (0, 9, 9, 9), wait=True, clear=True),
+                      config_packet(rng, 2, 1, 0, (0, 20, 30, 40))]
+    plan.before[1] = [reserved_packet(rng),
+                      config_packet(rng, 2, 1, 1, (0, 9, 9, 9), wait=True),
+                      config_packet(rng, 2, 1, 0, (8, 28, 36, 60), clear=True)]
+    send_plane(case, rng, scene, 2, 1, Motion(), plan)
+    return case
+
+
+def case_clear_in_flight(rng):
+    case = Case()
+    scene = make_scene(rng, 96, 32, 7.0, 70.0, (1, 0), (2, 1))
+    plan = Plan(junk=True)
+
+    # a clamped vector in tile 0, a clear with bypass for tile 1 while tile 0 is filtered, new weights for
+    # tile 2, then a sample group of tile 2 run long
+    plan.before[0] = [config_packet(rng, 3, 1, 0, (0, 22, 22, 22), junk=True)]
+    plan.blocks[0] = clamped_block(block=40)
+    plan.before[1] = [config_packet(rng, 3, 1, 1, (0, 22, 22, 22), junk=True, clear=True)]
+    plan.before[2] = [config_packet(rng, 3, 1, 0, (16, 30, 44, 60), junk=True)]
+    plan.samples[(0, 9)] = long(3)
+    send_plane(case, rng, scene, 3, 1, Motion(noise_random=0.15), plan)
+    return case
+
+
+def case_clear_cut(rng):
+    case = Case()
+    stream = case.stream
+
+    # an error, then the first beat of a clearing packet, whose second beat the reset cuts off
+    stream.packet(*config_packet(rng, 1, 1, 0, (0, 22, 22, 22)))
+    stream.packet(*reserved_packet(rng))
+    stream.beats.append((0, model.CONFIG_PACKET, config_words(rng, 1, 1, 0, (0, 40, 40, 40), clear=True)[0]))
+    return case
+
+
+def case_clear_after_cut(rng):
+    case = Case()
+    stream = case.stream
+
+    # after the reset an error, then the second beat of the cut packet alone, a short packet that clears nothing
+    stream.packet(*reserved_packet(rng))
+    stream.packet(model.CONFIG_PACKET, config_words(rng, 1, 1, 0, (0, 40, 40, 40), clear=True)[1:])
+    stream.packet(*config_packet(rng, 1, 1, 0, (0, 22, 22, 22), wait=True, clear=True))
+    return case
+
+
+def case_clear_first(rng):
+    case = Case()
+    scene = make_scene(rng, 24, 20, 6.0, 50.0, (0, 1), (1, 0))
+    plan = Plan()
+
+    # offered across the release of a reset: a clearing packet first, then an error and a clear at once
+    plan.before[0] = [config_packet(rng, 1, 1, 1, (0, 9, 9, 9), clear=True),
+                      reserved_packet(rng),
+                      config_packet(rng, 1, 1, 0, (0, 26, 30, 34), clear=True)]
+    send_plane(case, rng, scene, 1, 1, Motion(), plan)
+    return case
+
+
+# --------------------------------------------------------------
 # Case files
 # --------------------------------------------------------------
 
 CASES = [
-    # name            builder              seed  status_error
-    ("smoke",         case_smoke,          101,  0),
-    ("workload",      case_workload,       102,  0),
-    ("edges",         case_edges,          103,  0),
-    ("config_switch", case_config_switch,  104,  1),
-    ("textured",      case_textured,       105,  0),
-    ("malformed",     case_malformed,      106,  1),
-    ("chroma",        case_chroma,         107,  0),
-    ("restart",       case_restart,        108,  0),
+    # name             builder               seed  status_error  clears
+    ("smoke",          case_smoke,           101,  0,            0),
+    ("workload",       case_workload,        102,  0,            0),
+    ("edges",          case_edges,           103,  0,            0),
+    ("config_switch",  case_config_switch,   104,  1,            0),
+    ("textured",       case_textured,        105,  0,            0),
+    ("malformed",      case_malformed,       106,  1,            0),
+    ("chroma",         case_chroma,          107,  0,            0),
+    ("restart",        case_restart,         108,  0,            0),
+    ("clear_sources",  case_clear_sources,   109,  0,            4),
+    ("clear_bit_zero", case_clear_bit_zero,  110,  1,            1),
+    ("clear_race",     case_clear_race,      111,  0,            3),
+    ("clear_dropped",  case_clear_dropped,   112,  1,            5),
+    ("clear_pairs",    case_clear_pairs,     113,  0,            2),
+    ("clear_in_flight", case_clear_in_flight, 114, 1,            1),
+    ("clear_cut",      case_clear_cut,       115,  1,            0),
+    ("clear_after_cut", case_clear_after_cut, 116, 0,            1),
+    ("clear_first",    case_clear_first,     117,  0,            1),
 ]
 
 README = """\
@@ -438,13 +623,22 @@
 ==========  ======  ================================================================================
 File        Digits  Lines after the comment
 ==========  ======  ================================================================================
-in.hex      33      Beat count, then one input beat a line: tlast in bit 130, tuser in 129:128, tdata
+in.hex      33      Beat count, then one input beat a line: wait in bit 131, tlast in bit 130, tuser in
+                    129:128, tdata
 out.hex     21      Beat count, then one output beat a line: tlast in bit 81, tuser in bit 80, tdata
-info.hex    8       Final status_error, tiles, index of the first beat of the second stripe, 0
+info.hex    8       Final status_error, tiles, index of the first beat of the second stripe, clears
 ==========  ======  ================================================================================
 
 The second stripe is the second in stream order, and its first beat is the first beat sent for its first tile (the
-configuration packet when the tile has one). The index is 0 when the stream has one stripe.
+configuration packet when the tile has one). The index is 0 when the stream has one stripe. Clears are the
+configuration packets that take effect with ``clear_error`` at 1 while ``status_error`` is 1, so that they clear it.
+The wait bit is not part of the beat: the testbench offers a beat that has it only once ``status_idle`` has been 1 for
+16 cycles, so that no earlier beat waits in the skid buffer.
+
+Bit 32 of the second beat of a configuration packet is ``clear_error`` from release 1.2 on. The cases fill the
+unused bits of some configuration packets at random, but never that bit: it is 1 only in packets that are meant to
+clear. The cases whose names start with ``clear_`` are played by the ``clear_error`` run of the testbench, each after
+a reset; the reset after ``clear_cut`` cuts off its last packet.
 
 2 Cases
 =======
@@ -463,14 +657,23 @@
     "malformed":     "Short, long and reserved packets, clamped vectors",
     "chroma":        "Chroma geometry with padding rows 24 to 31 in the last stripe",
     "restart":       "One tile, used after a reset",
+    "clear_sources":   "A clear with no error, then clears after each error source",
+    "clear_bit_zero":  "Configurations with clear_error at 0 after an error",
+    "clear_race":      "Errors just before and just after clearing packets",
+    "clear_dropped":   "Short, zero-size and long configurations with clear_error at 1",
+    "clear_pairs":     "Two configurations back to back, one of them clearing",
+    "clear_in_flight": "A clear between tiles in flight, each tile with its own set",
+    "clear_cut":       "An error, then a clearing packet cut off by a reset",
+    "clear_after_cut": "After that reset, an error and the second beat of the cut packet",
+    "clear_first":     "Offered across a reset release: a clear, an error, a clear",
 }
 
 
 def write_case(folder, case, result):
     folder.mkdir(parents=True, exist_ok=True)
-    model.write_hex(folder / "in.hex", model.pack_input(case.stream.beats), model.INPUT_DIGITS)
+    model.write_hex(folder / "in.hex", model.pack_input(case.stream.beats, case.stream.waits), model.INPUT_DIGITS)
     model.write_hex(folder / "out.hex", model.pack_output(result.beats), model.OUTPUT_DIGITS)
-    info = [int(result.error), result.tiles, case.second_stripe] + [0] * (INFO_LINES - 3)
+    info = [int(result.error), result.tiles, case.second_stripe, result.clears] + [0] * (INFO_LINES - 4)
     model.write_hex(folder / "info.hex", info, model.INFO_DIGITS, counted=False)
 
 
@@ -487,7 +690,7 @@
 def write_cases(out, names=()):
     rows = []
     failed = False
-    for name, builder, seed, error in CASES:
+    for name, builder, seed, error, clears in CASES:
         started = time.time()
         case = builder(np.random.default_rng(seed))
         result = model.run(case.stream.beats)
@@ -502,6 +705,8 @@
             problems.append(f"{result.tiles} of {case.tiles} tiles emitted")
         if int(result.error) != error:
             problems.append(f"status_error {int(result.error)}, expected {error}")
+        if result.clears != clears:
+            problems.append(f"{result.clears} clears, expected {clears}")
         if cycles > MAX_CYCLES:
             problems.append(f"{cycles} cycles")
         if problems:
@@ -511,8 +716,9 @@
 
         if not names or name in names:
             write_case(out / name, case, result)
-            print(f"{name:14s} tiles {case.tiles:2d}  input {len(case.stream.beats):5d}  "
-                  f"cycles {cycles:5d}  status_error {int(result.error)}  {time.time() - started:.1f} s")
+            print(f"{name:15s} tiles {case.tiles:2d}  input {len(case.stream.beats):5d}  "
+                  f"cycles {cycles:5d}  status_error {int(result.error)}  clears {result.clears}  "
+                  f"{time.time() - started:.1f} s")
 
     if not names:
         (out / "README.rst").write_text(README.format(table=readme_table(rows)))
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -16,7 +16,9 @@
 import dnr_model as model  # noqa: E402
 import gen_cases  # noqa: E402
 
-CASE_NAMES = ["smoke", "workload", "edges", "config_switch", "textured", "malformed", "chroma", "restart"]
+CASE_NAMES = ["smoke", "workload", "edges", "config_switch", "textured", "malformed", "chroma", "restart",
+              "clear_sources", "clear_bit_zero", "clear_race", "clear_dropped", "clear_pairs", "clear_in_flight",
+              "clear_cut", "clear_after_cut", "clear_first"]
 CASES = ROOT / "tests" / "cases"
 
 
@@ -140,6 +142,67 @@
 
 
 # --------------------------------------------------------------
+# Error clear (release 1.2)
+# --------------------------------------------------------------
+
+RESERVED = (1, model.RESERVED_PACKET, 5)
+
+
+def config_beats(width=1, height=1, bypass=0, weights=(0, 22, 22, 22), clear=False, junk=False, seed=0):
+    rng = np.random.default_rng(seed)
+    words = gen_cases.config_words(rng, width, height, bypass, weights, junk=junk, clear=clear)
+    return [(0, model.CONFIG_PACKET, words[0]), (1, model.CONFIG_PACKET, words[1])]
+
+
+def test_clear_after_error():
+    result = model.run([RESERVED] + config_beats(clear=True))
+    assert not result.error and result.clears == 1
+    result = model.run([RESERVED] + config_beats(clear=True) + [RESERVED])
+    assert result.error and result.clears == 1
+
+
+def test_clear_without_error_changes_nothing():
+    result = model.run(config_beats(clear=True))
+    assert not result.error and result.clears == 0
+
+
+def test_bit_zero_leaves_error_set():
+    for seed in range(20):
+        result = model.run([RESERVED] + config_beats(junk=True, seed=seed))
+        assert result.error and result.clears == 0
+
+
+def test_junk_never_fills_clear_bit():
+    for seed in range(200):
+        head, tail = gen_cases.config_words(np.random.default_rng(seed), 3, 2, 1, (1, 2, 3, 4), junk=True)
+        rng = np.random.default_rng(seed)
+        rng.integers(0, 1 << 62)
+        drawn = int(rng.integers(0, 1 << 62)) << 32
+        assert not tail & model.CLEAR_ERROR
+        assert tail == (0x04030201 | drawn) & ~model.CLEAR_ERROR
+
+
+def test_dropped_config_with_clear_bit_sets_error():
+    head, tail = gen_cases.config_words(None, 1, 1, 0, (0, 9, 9, 9), clear=True)
+    dropped = [[(1, 2, head | model.CLEAR_ERROR)],
+               [(0, 2, head & ~0xFF), (1, 2, tail)],
+               [(0, 2, head & ~0xFF00), (1, 2, tail)],
+               [(0, 2, head), (0, 2, tail), (1, 2, tail)],
+               [(0, 2, head), (0, 2, tail), (0, 2, tail), (1, 2, tail)]]
+    for beats in dropped:
+        for before in ([], [RESERVED]):
+            result = model.run(before + beats)
+            assert result.error and result.clears == 0
+            assert model.parse_stream(before + beats).config == model.Config()
+
+
+def test_clearing_packet_sets_as_without_bit():
+    weights = (4, 30, 40, 50)
+    assert (model.parse_stream(config_beats(2, 3, 1, weights, clear=True)).config
+            == model.parse_stream(config_beats(2, 3, 1, weights)).config == model.Config(2, 3, 1, weights))
+
+
+# --------------------------------------------------------------
 # Cases
 # --------------------------------------------------------------
 
@@ -157,6 +220,7 @@
     assert len(expected) == 128 * info[1] == len(result.beats)
     assert result.beats == expected
     assert int(result.error) == info[0]
+    assert result.clears == info[3]
 
 
 def test_cases_match_generator(tmp_path):
