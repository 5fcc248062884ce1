diff --git a/model/README.rst b/model/README.rst
index 279f26f..aa032db 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -28,9 +28,10 @@ Run these commands from the repository root.
    * - ``python3 model/gen_cases.py``
      - Regenerates every folder in ``tests/cases/`` (about a second). Give
        case names to regenerate only those
-   * - ``python3 model/gen_cases.py --out build/cases wide_pan wide_alternating wide_swing_x wide_swing_y``
-     - Writes the four full-width cases, which are not committed (about 10 s
-       and 20 MB each). ``make bench_wide`` runs this when the model changes
+   * - ``python3 model/gen_cases.py --out build/cases NAME...``
+     - Writes the named full-width cases (the seven ``wide_`` cases below),
+       which are not committed (about 10 s and 20 MB each). ``make
+       bench_wide`` runs this when the model changes
    * - ``python3 model/check_model.py``
      - Checks hand-worked values: a SAD, a clamp, the LFSR, a bilinear
        sample at a negative offset, blend factors, two vote results, three
@@ -212,7 +213,8 @@ last phase-1 row and column. The sizes are of the whole folder.
      - A background moving (54, 20) pixels and an object moving (-50, -18).
        The temporal field holds those vectors with jitter and four
        entries beyond the range (31, -32, 15, -16). Winners reach (28, 10)
-       and (-27, -10), and many are cut by the frame clamp
+       and (-27, -10), and many are cut by the frame clamp. One block takes
+       its left neighbour's (24, 9) under the fetch budget
      - 262 KiB
    * - ``noise``
      - 128 x 48
@@ -221,10 +223,11 @@ last phase-1 row and column. The sizes are of the whole folder.
        vector, and a random temporal field. The result is a non-smooth
        vector field that stresses the color fetch. Random bits 31:30 in the
        frames, and bases off 4 KB boundaries. Pass 0 (T 1/127) writes set
-       0. Pass 1 repeats it at T 0/255 with its own VEC_OUT and writes set
-       1. At those instants the fetch budget binds: 3 blocks take their
-       left neighbour's vector (one of them not zero) and 1 takes the zero
-       vector. The generator fails when pass 1 misses either kind
+       0, and the fetch budget makes 1 block take its left neighbour's
+       vector. Pass 1 repeats it at T 1/255 with its own VEC_OUT and writes
+       set 1. At those instants the budget binds harder: 1 block takes the
+       zero vector and 2 take their left neighbour's vector. The generator
+       fails when pass 1 misses either kind
      - 419 KiB
    * - ``temporal``
      - 128 x 272
@@ -271,30 +274,48 @@ vector a row. At 128 lines block rows 2 to 5 meet it.
      - FLAGS 1
      - A steady pan of (24, -8) pixels over smooth texture, with the pan's
        vectors (12, -4) in the previous field. Every block row takes
-       (12, -4) and shares the rectangles of its left neighbour. The
-       stripe's advance of 668 covers the first block's cost of 210, so no
-       block falls back
+       (12, -4) and shares the rectangles of its left neighbour at 84
+       beats, charged the floor of 102. The stripe's advance of 408 covers
+       the first block's cost of 210, so no block falls back
      - 20.3 MiB
    * - ``wide_alternating``
      - FLAGS 1, TLOW 4
      - Review finding S3: rough texture in which the blocks of B move
        (14, 11) and (14, -11) in turn along each block row, with the same
        field as temporal candidates. In block rows 2 to 5 the vote gives
-       (14, 11) and (14, -11) in turn, each at a cost of 280, and the fetch
-       budget makes blocks take their left neighbour's vector (620
-       fallback blocks in all, the count the case's info file gives)
+       (14, 11) and (14, -11) in turn, each at a cost of 280, and a shared
+       block costs 112, above the budget of 104. The advance carries the
+       first few blocks of each stripe, and then the stripe falls back to
+       the zero vector (1826 fallback blocks in all, the count the case's
+       info file gives)
      - 20.3 MiB
    * - ``wide_swing_x``
      - defaults
      - Review finding T2: blocks of B move (28, 0) and (-28, 0) in turn
-       along each block row. The vote falls back on 903 blocks, against
-       689 under the fetch budget alone, where a choice would not fit the
+       along each block row. The vote falls back on 1416 blocks, against
+       1358 under the fetch budget alone, where a choice would not fit the
        color window beside the three blocks to its left
      - 20.3 MiB
    * - ``wide_swing_y``
      - defaults
      - The vertical counterpart: (0, 11) and (0, -11) in turn. The window
-       span never binds, and the budget makes 830 blocks fall back
+       span never binds, and the budget makes 1643 blocks fall back
+     - 20.3 MiB
+   * - ``wide_alternating_128``
+     - FLAGS 1, TLOW 0
+     - Blocks of B move (28, 4) and (-28, -4) in turn, each at a cost of
+       294 and 84 shared. The own vector is taken only where the credit
+       covers it (1569 fallback blocks)
+     - 20.3 MiB
+   * - ``wide_alternating_174``
+     - FLAGS 1, T 39/213, TLOW 0
+     - The same field at the widest instants that the fetch budget is
+       derived for, where each vector costs 308 (1493 fallback blocks)
+     - 20.3 MiB
+   * - ``wide_random_174``
+     - FLAGS 1, T 39/213, TLOW 0
+     - A random vector for every block (``vx`` from -28 to 28, ``vy`` from
+       -6 to 6), so few blocks share (1028 fallback blocks)
      - 20.3 MiB
 
 Points the specification leaves open
@@ -320,8 +341,8 @@ Base of the random-update candidate
 Cost of the first block of a stripe
    The first block has no left block, so none of its choices is shared.
    Each is charged ``cost(v)``, which makes the zero vector of the second
-   choice cost 102 there, above the floor of 89 that a shared zero vector
-   is charged.
+   choice cost 102 there, the floor that a shared zero vector is charged
+   elsewhere.
 
 Vector field read and written by one pass
    VEC_OUT may equal VEC_IN. Each word of the field is read before its
diff --git a/model/check_model.py b/model/check_model.py
index ca5fa95..d585cd5 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -89,30 +89,29 @@ def check_fetch_cost():
     expect("cost of (14, 11)", sm.fetch_cost((14, 11), 64, 192), 280)
 
     # a shared zero vector is charged the floor, a shared (14, 11) its own 4 beats a row
-    expect("charge of a shared zero vector", sm.fetch_charge((0, 0), (0, 0), 64, 192), 89)
+    expect("charge of a shared zero vector", sm.fetch_charge((0, 0), (0, 0), 64, 192), 102)
     expect("charge of a shared (14, 11)", sm.fetch_charge((14, 11), (14, 11), 64, 192), 112)
 
 
 def check_budget(wrong):
-    # At 0 and 255, (28, 11) costs 780, (0, 11) 234 and (14, -11) 494, and rows of 39 or 38 lines share
-    # at 156 or 152. From the advance of 668 the credits after each block are 678, 701 (the shared zero
-    # vector charged 89, not 68), 33, 43 (the zero vector at 102, since 145 covers neither 234 nor 156),
-    # then 66, 89 and 112 (the left block's zero vector, shared at 89, where 155 to 201 cover no own vector).
-    own = [((0, 0), 16), ((0, 0), 16), ((28, 11), 12), ((0, 11), 10), ((0, 11), 8), ((14, -11), 6),
-           ((14, -11), 4)]
+    # At 0 and 255, (28, 11) costs 780, (0, 11) 234 and (14, -11) 494, and a row of 39 lines shares at
+    # 156. From the advance of 408 the credits after each block are 410, 280, then 228, 176, 124, 72 and
+    # 20 while the left block's (0, 11) is repeated at 156, 22 after the zero vector at 102 (124 covers
+    # neither 780 nor 156), and 24 after a shared zero vector charged the floor of 102, not 68.
+    own = [((0, 0), 16), ((0, 11), 10), ((14, -11), 6), ((28, 11), 12), ((14, -11), 4), ((28, 11), 12),
+           ((14, -11), 4), ((28, 11), 12), ((0, 0), 16)]
     if wrong:
         own[1] = ((0, 1), 16)
     votes = [sm.VoteResult(vector, 0, weight, 0, 0) for vector, weight in own]
     final = [(v.vector, v.weight, v.choice) for v in sm.budget_stripe(votes, 0, 255)]
-    expect("budget", final, [((0, 0), 16, sm.OWN), ((0, 0), 16, sm.OWN), ((28, 11), 12, sm.OWN),
-                             ((0, 0), 0, sm.ZERO_VECTOR), ((0, 0), 0, sm.LEFT_VECTOR),
-                             ((0, 0), 0, sm.LEFT_VECTOR), ((0, 0), 0, sm.LEFT_VECTOR)])
+    expect("budget", final, [((0, 0), 16, sm.OWN), ((0, 11), 10, sm.OWN)]
+           + [((0, 11), 0, sm.LEFT_VECTOR)] * 5 + [((0, 0), 0, sm.ZERO_VECTOR), ((0, 0), 16, sm.OWN)])
 
 
 def check_span(wrong):
     # At 64 and 192, (28, 0) covers beats -6 to 0 of A and 1 to 7 of B, and (-28, 0) the reverse. After two
     # blocks of (-28, 0), the third block's own (28, 0) stretches B from -10 to 7, 18 beats, so it takes the
-    # left vector (shared, charged 89 from a credit of 677). The fourth block's zero vector, B beats 0 to 2
+    # left vector (shared, charged 102 from a credit of 380). The fourth block's zero vector, B beats 0 to 2
     # beside -12 to -2, fits.
     expect("beats of (28, 0)", sm.fetch_beats((28, 0), 64, 192), ((-6, 0), (1, 7)))
     own = [((-28, 0), 16), ((-28, 0), 16), ((28, 0), 12), ((0, 0), 10)]
@@ -127,7 +126,7 @@ def check_span(wrong):
 def check_span_edge(wrong):
     # First four blocks of a wide_swing_x stripe at 64 and 192, where the frame clamp holds bx 1 to (-8, 0)
     # and bx 3 to (-24, 0). Counted from bx 3's first beat, frame A of bx 0 lies at -12 to -6 and bx 3's own
-    # vector at 1 to 6, 19 beats, so bx 3 takes the left (28, 0), shared at 89 from a credit of 504. The
+    # vector at 1 to 6, 19 beats, so bx 3 takes the left (28, 0), shared at 102 from a credit of 212. The
     # fetch clamps bx 0 to the frame (from beat -6) and would admit the own vector, but the vote counts
     # the columns outside the frame, and this check holds it to that.
     own = [((28, 0), 16), ((-8, 0), 16), ((28, 0), 16), ((-24, 0), 12)]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4d91de7..e2fc466 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -300,7 +300,7 @@ def case_large():
 
 def case_noise():
     case = Case("noise", "rough texture, random vector per block, random bits 31:30, t0 1 and t1 127, "
-                "TSIM 0, bases off 4 KB boundaries; the pass repeated at t0 0 and t1 255, where the fetch "
+                "TSIM 0, bases off 4 KB boundaries; the pass repeated at t0 1 and t1 255, where the fetch "
                 "budget moves blocks to the left vector and to the zero vector", 128, 48)
     case.misalign = 0x7E0
     rng = np.random.RandomState(404)
@@ -330,11 +330,11 @@ def case_noise():
     case.add_pass("a", "b", "vectors in", "vectors out", "set 0", "set 1",
                   t0=1, t1=127, tsim=0, tlow=4, temporal=True)
 
-    # At 255 apart the instants make a block at |vy| = 11 cost more than P even
+    # At 254 apart the instants make a block at |vy| = 11 cost more than P even
     # when shared, and the random field leaves few shared blocks, so the credit
     # runs out in the first and last stripes.
     case.add_pass("a", "b", "vectors in", "vectors out 1", "set 0", "set 1",
-                  t0=0, t1=255, tsim=0, tlow=4, temporal=True)
+                  t0=1, t1=255, tsim=0, tlow=4, temporal=True)
     votes = case_votes(case)[1]
     assert {sm.LEFT_VECTOR, sm.ZERO_VECTOR} <= {vote.choice for vote in votes}, \
         "noise: the second pass takes no fallback of one kind"
@@ -480,17 +480,21 @@ def case_wide_alternating():
     return case
 
 
-def alternating_case(name, purpose, vectors, seed):
-    """Blocks whose own vectors alternate along every block row between the two given vectors, each block
-    of B showing the canvas moved by its own vector (B(p) = A(p - 2v)), found from the same field as
-    temporal candidates."""
+def alternating_case(name, purpose, vectors, seed, **settings):
+    """Blocks whose own vectors alternate along every block row between the two given vectors."""
+    across, down = WIDE_WIDTH // 16, WIDE_HEIGHT // 16
+    field = [vectors[bx % 2] for _ in range(down) for bx in range(across)]
+    return block_motion_case(name, purpose, field, np.random.RandomState(seed), **settings)
+
+
+def block_motion_case(name, purpose, field, rng, t0=64, t1=192, tlow=20):
+    """Each block of B shows the canvas moved by its own vector of the field (B(p) = A(p - 2v)), and the
+    same field is given as temporal candidates."""
     case = wide_case(name, purpose)
-    rng = np.random.RandomState(seed)
     margin = 64
     canvas = wide_texture(rng, WIDE_HEIGHT + 2 * margin, WIDE_WIDTH + 2 * margin)
     frame_a = crop(canvas, margin, margin, WIDE_HEIGHT, WIDE_WIDTH)
     across, down = WIDE_WIDTH // 16, WIDE_HEIGHT // 16
-    field = [vectors[bx % 2] for _ in range(down) for bx in range(across)]
     frame_b = np.empty_like(frame_a)
     for m in range(down):
         for bx in range(across):
@@ -503,7 +507,7 @@ def alternating_case(name, purpose, vectors, seed):
     case.add_field("vectors out", np.zeros(case.blocks, dtype=np.int64))
     case.add_outputs("set 0")
     case.add_outputs("set 1")
-    case.add_pass("a", "b", "vectors in", "vectors out", "set 0", "set 1", temporal=True)
+    case.add_pass("a", "b", "vectors in", "vectors out", "set 0", "set 1", t0=t0, t1=t1, tlow=tlow, temporal=True)
     return case
 
 
@@ -519,7 +523,29 @@ def case_wide_swing_y():
                             "(0, 11) and (0, -11) in turn along every block row", ((0, 11), (0, -11)), 1002)
 
 
-WIDE_CASES = (case_wide_pan, case_wide_alternating, case_wide_swing_x, case_wide_swing_y)
+def case_wide_alternating_128():
+    return alternating_case("wide_alternating_128", "fetch budget at full 4K width: blocks whose own vectors "
+                            "are (28, 4) and (-28, -4) in turn along every block row, TLOW 0",
+                            ((28, 4), (-28, -4)), 1003, tlow=0)
+
+
+def case_wide_alternating_174():
+    # the widest instants the budget is derived for
+    return alternating_case("wide_alternating_174", "fetch budget at full 4K width: blocks whose own vectors "
+                            "are (28, 4) and (-28, -4) in turn along every block row, t0 39 and t1 213, TLOW 0",
+                            ((28, 4), (-28, -4)), 1004, t0=39, t1=213, tlow=0)
+
+
+def case_wide_random_174():
+    rng = np.random.RandomState(1005)
+    field = random_field(rng, (WIDE_WIDTH // 16) * (WIDE_HEIGHT // 16), vy_range=(-6, 6))
+    return block_motion_case("wide_random_174", "fetch budget at full 4K width: a random vector for every "
+                             "block (vx -28 to 28, vy -6 to 6), t0 39 and t1 213, TLOW 0",
+                             field, rng, t0=39, t1=213, tlow=0)
+
+
+WIDE_CASES = (case_wide_pan, case_wide_alternating, case_wide_swing_x, case_wide_swing_y,
+              case_wide_alternating_128, case_wide_alternating_174, case_wide_random_174)
 
 
 # Writers
diff --git a/model/splitter_model.py b/model/splitter_model.py
index dc35f82..49f1001 100644
--- a/model/splitter_model.py
+++ b/model/splitter_model.py
@@ -24,9 +24,9 @@ BLOCK = 8
 
 # Fetch budget: beats a block, the credit at the start of a stripe, and the
 # least that any choice is charged
-FETCH_BUDGET = 112
-FETCH_ADVANCE = 668
-FETCH_FLOOR = 89
+FETCH_BUDGET = 104
+FETCH_ADVANCE = 408
+FETCH_FLOOR = 102
 
 # Admission span: a choice and the final choices of the blocks to its left
 # must lie within the fetch's window of 16 beats in each frame
diff --git a/rtl/vote.sv b/rtl/vote.sv
index d491020..28c522c 100644
--- a/rtl/vote.sv
+++ b/rtl/vote.sv
@@ -5,7 +5,7 @@
 // G and sets the block's vector and weight. The fetch budget then works out
 // the color beats of that vector and keeps it, or falls back to the left
 // block's vector or the zero vector, so that a stripe of BW blocks reads at
-// most 668 + 112*BW beats and every block lies within the color window's 16
+// most 408 + 104*BW beats and every block lies within the color window's 16
 // beats together with the final choices of the SPAN_BLOCKS blocks to its
 // left. The matcher's own accesses to the vector rows pass through here and
 // always win, and a vote read that meets one of them waits a cycle.
@@ -54,9 +54,11 @@ module vote (
   localparam logic [3:0] READ_GAP = 4'd11;
 
   // fetch budget in beats
-  localparam logic [14:0] BUDGET = 15'd112;
-  localparam logic [14:0] ADVANCE = 15'd668;
-  localparam logic [7:0]  FLOOR = 8'd89;
+  // The zero vector is taken without a credit check, so the credit stays
+  // positive only while BUDGET is at least ZERO_COST and FLOOR is at most it.
+  localparam logic [14:0] BUDGET = 15'd104;
+  localparam logic [14:0] ADVANCE = 15'd408;
+  localparam logic [7:0]  FLOOR = 8'd102;
   localparam logic [9:0]  ZERO_COST = 10'd102;
 
   // Blocks to the left whose rectangles must share the window with a
@@ -522,9 +524,9 @@ module vote (
   assign same_as_left = !first_block && ({own_y, own_x} == left_vector);
 
   // Charges of the three choices against the credit with this block's
-  // share. An unshared cost is at least 17 rows of 6 beats, above the floor,
+  // share. An unshared cost is at least 17 rows of 6 beats, the floor itself,
   // so only shared charges are raised to it. The credit stays below
-  // 668 + 112*240, within 15 bits.
+  // 408 + 104*240, within 15 bits.
   logic [9:0]         choice_charge [3];
   logic [14:0]        credit_in;
   logic               own_zero;
