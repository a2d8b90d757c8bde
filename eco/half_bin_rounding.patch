Release 1.1: the half-bin rounding of delta in the preamble search (specification, Preamble search,
Rounding of delta). make applies this patch to a copy of the tree (Makefile, ECO_TREE); the release 1.0
sources stay as they are. The bench's half_bin case folder lies in tests/cases/ of the tree itself.

diff --git a/design.json b/design.json
index 42637d2..b43d849 100644
--- a/design.json
+++ b/design.json
@@ -83,7 +83,8 @@
       "+case=output_full +spacing=20",
       "+case=overrun +spacing=20",
       "+case=input_drops +spacing=5",
-      "+case=workload +spacing=32"
+      "+case=workload +spacing=32",
+      "+case=half_bin +spacing=21"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 29feec8..40ebf06 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@ if __package__ in (None, ''):
     sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
     __package__ = 'model'
 
-from model import casefile, signal, system  # noqa: E402
+from model import casefile, search, signal, system  # noqa: E402
 from model.system import (REG_ALPHA, REG_CHAN, REG_CTRL, REG_ID, REG_INPUT_DROPS, REG_JOB_DROPS,  # noqa: E402
                           REG_MERGED, REG_NO_ROW, REG_RECORD_DROPS, REG_ROWS, REG_SEARCH, REG_TRACK,
                           REG_BUSY_CYCLES, REG_TRANSFORM_CYCLES, T_CORE)
@@ -777,6 +777,139 @@ def case_workload():
     return case
 
 
+# Half-bin pairing. Each burst is (channel, SF, start, offset, phase, data symbols, opening pair), and the opening
+# pair is (k_u, k_d, down peak's right neighbour the larger) as the nominal run finds it.
+HALF_BIN_BURSTS = (
+    (0, 7, 157.0, 3.5, 0.035, (62, 115, 8), (103, 32, True)),
+    (0, 7, 1368.25, -1.3, 0.306, (73, 52, 16), (103, 23, False)),
+    (0, 7, 2475.25, 7.5, 6.113, (0, 120, 38), (28, 115, False)),
+    (1, 8, 290.75, -5.5, 2.173, (148, 130, 177), (216, 29, True)),
+    (1, 8, 2512.25, 0.5, 1.739, (185, 41, 82), (176, 81, False)),
+    (1, 8, 4692.25, 1.7, 0.18, (124, 37, 102), (174, 86, False)),
+    (2, 9, 46.75, -0.5, 5.829, (75, 280, 36), (465, 46, True)),
+    (3, 9, 197.25, -7.5, 2.173, (95, 296, 261), (307, 190, False)),
+    (3, 9, 4476.25, 7.7, 1.189, (102, 91, 297), (396, 132, False)),
+)
+
+
+def opening_pairs(entries, spacing):
+    """(channel, k_u, k_d, down peak's right neighbour the larger) of every pair that opens a row in a nominal
+    run."""
+    # The trace gives only start and nu2, so the down job is wrapped to see the bins of each pair
+    found = []
+    down_job = search.down_job
+
+    def recording_down_job(slot, peak, window, sf):
+        k_u = slot.bin
+        result = down_job(slot, peak, window, sf)
+        if result is not None:
+            found.append((k_u, peak.bins[0], peak.right[0] > peak.left[0]))
+        return result
+
+    search.down_job = recording_down_job
+    try:
+        model = system.run(entries, system.NOMINAL, spacing, trace=True)
+    finally:
+        search.down_job = down_job
+
+    # Every found preamble is noted once, followed by its open or merge
+    pairs = iter(found)
+    last = None
+    opened = []
+    for _, _, text in model.trace:
+        if text.startswith('preamble found'):
+            last = (int(text.split()[3]),) + next(pairs)
+        elif text.startswith('open row'):
+            opened.append(last)
+    return opened
+
+
+def half_bin_kind(k_u, k_d, right_larger):
+    if (k_u + k_d) % 2 == 0:
+        return 't even'
+    if right_larger:
+        return 't odd, up peak rounded up'
+    return 't odd, up peak rounded down'
+
+
+def case_half_bin():
+    sfs = {burst[0]: burst[1] for burst in HALF_BIN_BURSTS}
+    pairs = []
+    kinds = set()
+    for channel, sf, start, offset, _, _, (k_u, k_d, right_larger) in HALF_BIN_BURSTS:
+        require(sfs[channel] == sf, 'half_bin channel %d has two SFs' % channel)
+        n_points = 1 << sf
+        phase_delta = -start % (n_points // 2)
+        require(min(phase_delta, n_points // 2 - phase_delta) >= n_points / 12,
+                'half_bin burst at %.2f has delta near N/2' % start)
+        kind = half_bin_kind(k_u, k_d, right_larger)
+        kinds.add((sf, kind))
+        pairs.append('channel %d at %.2f, k_u %d and k_d %d (t %d, %s neighbour larger)'
+                     % (channel, start, k_u, k_d, (k_u + k_d) % n_points, 'right' if right_larger else 'left'))
+    require(len(kinds) == 9, 'half_bin covers %s' % sorted(kinds))
+    case = Case('half_bin', 21, 'Nine bursts with three data symbols each, found with RUN_MIN 2 and closed by '
+                'MAX_SYMBOLS. Channel 0 carries three at SF 7, channel 1 three at SF 8, and channels 2 and 3 one '
+                'and two at SF 9. At each SF one burst opens from a pair with t odd and the up peak rounded up, one '
+                'from a pair with t odd and the up peak rounded down, and one from a pair with t even. With t odd '
+                'the down peak was rounded the other way, so its right neighbour is the larger exactly when the up '
+                'peak was rounded up. Release 1.0 places the three bursts of that kind one sample early and '
+                'decodes every data symbol of them one bin low. Every data symbol must decode to the value sent, '
+                'and the generator checks that the nominal run opens the bursts from these pairs: %s. The bursts '
+                'with t odd are exactly on a half-bin offset and those with t even 0.2 bin off it, because at the '
+                'half bin itself an even t leaves the first data symbol on a bin edge whatever the rounding. Both '
+                'window phases of every burst have delta at least N/12 away from N/2.'
+                % '; '.join(pairs))
+    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
+    case.write(REG_TRACK, track_word(3, 3))
+    for channel, sf in sorted(sfs.items()):
+        case.write(REG_CHAN + channel, chan_word(True, sf))
+    case.idle(32)
+
+    sent = {}
+    ends = {}
+    for channel, sf in sorted(sfs.items()):
+        bursts = [signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset, amplitude=900,
+                               phase=phase)
+                  for burst_channel, _, start, offset, phase, symbols, _ in HALF_BIN_BURSTS if burst_channel == channel]
+        case.stream(channel, bursts, noise=100.0, seed=120 + channel)
+        sent[channel] = [burst.symbols for burst in bursts]
+        ends[channel] = int(bursts[-1].end) + 8
+
+    # Channels whose bursts are over are no longer fed
+    active = sorted(sfs)
+    while active:
+        case.feed(active, 1)
+        active = [channel for channel in active if case.streams[channel].chips < ends[channel]]
+    case.idle(3000)
+    case.read(REG_NO_ROW)
+    case.read(REG_ROWS)
+    case.stimulus.wait(RECORD_WAIT)
+
+    def check(models, expected):
+        for model in models:
+            require(model.job_drops == 0, 'half_bin drops %d windows under %s' % (model.job_drops,
+                                                                                 model.timing.name))
+        wrong = []
+        for channel in sorted(sfs):
+            decoded = [[]]
+            for _, word, _ in records_of(expected, 4 * channel):
+                if word >> 30 == 1:
+                    require((word >> 23) & 3 == 3, 'half_bin channel %d closes with reason %d'
+                            % (channel, (word >> 23) & 3))
+                    decoded.append([])
+                else:
+                    decoded[-1].append((word >> 14) & 511)
+            if decoded[:-1] != sent[channel]:
+                wrong.append('channel %d decodes %s, sent %s' % (channel, decoded[:-1], sent[channel]))
+        require(not wrong, 'half_bin: ' + '; '.join(wrong))
+        opened = opening_pairs(case.stimulus.entries, case.spacing)
+        intended = [(burst[0],) + burst[6] for burst in HALF_BIN_BURSTS]
+        require(sorted(opened) == sorted(intended), 'half_bin opens from pairs %s, intended %s'
+                % (opened, intended))
+    case.expect(check)
+    return case
+
+
 CASE_FUNCTIONS = {
     'sf7_basic': case_sf7_basic,
     'preamble_phases': case_preamble_phases,
@@ -789,6 +922,7 @@ CASE_FUNCTIONS = {
     'overrun': case_overrun,
     'input_drops': case_input_drops,
     'workload': case_workload,
+    'half_bin': case_half_bin,
 }
 
 
diff --git a/model/search.py b/model/search.py
index 5aeeec8..e82a055 100644
--- a/model/search.py
+++ b/model/search.py
@@ -90,12 +90,16 @@ def up_job(slot, peak, n_points, run_min):
             slot.bin = 0
 
 
-def pair(k_u, k_d, window, sf):
-    """Timing and frequency from an up bin and a down bin. Returns (start, nu2, delta, T_d)."""
+def pair(k_u, k_d, window, sf, down_rounded_down=False):
+    """Timing and frequency from an up bin and a down bin. Returns (start, nu2, delta, T_d).
+
+    down_rounded_down says that the down peak's right neighbour is the larger, so k_d lies below the peak."""
     n_points = 1 << sf
     total = (k_u + k_d) % n_points
     nu2 = total - n_points if total > n_points // 2 else total
-    delta = ((2 * k_u - nu2 + 1) >> 1) % n_points
+    # With t odd, delta rounds down when the up peak was the one rounded up
+    rounding = -1 if (nu2 & 1) and down_rounded_down else 1
+    delta = ((2 * k_u - nu2 + rounding) >> 1) % n_points
     if delta < n_points // 2:
         down_start = wrap24(window - delta)
     else:
@@ -110,7 +114,7 @@ def down_job(slot, peak, window, sf):
         return None
     if not peak.above[0] or peak.powers[0] <= slot.power:
         return None
-    start, nu2, _, _ = pair(slot.bin, peak.bins[0], window, sf)
+    start, nu2, _, _ = pair(slot.bin, peak.bins[0], window, sf, peak.right[0] > peak.left[0])
     slot.state = IDLE
     slot.count = 0
     slot.bin = 0
diff --git a/rtl/glacier_demod.sv b/rtl/glacier_demod.sv
index af97c32..4e436f4 100644
--- a/rtl/glacier_demod.sv
+++ b/rtl/glacier_demod.sv
@@ -518,6 +518,8 @@ module glacier_demod #(
     .peak_bin            (peak_bin),
     .peak_power          (peak_power),
     .peak_above          (peak_above),
+    .peak_left_power     (left_power[0]),
+    .peak_right_power    (right_power[0]),
     .run_min             (run_min),
     .rate_step           (rate_step),
     .search_request      (search_request),
diff --git a/rtl/preamble_search.sv b/rtl/preamble_search.sv
index 88be182..52a1aa4 100644
--- a/rtl/preamble_search.sv
+++ b/rtl/preamble_search.sv
@@ -21,6 +21,8 @@ module preamble_search #(
   input  logic [2:0][8:0]     peak_bin,
   input  logic [2:0][31:0]    peak_power,
   input  logic [2:0]          peak_above,
+  input  logic [31:0]         peak_left_power,
+  input  logic [31:0]         peak_right_power,
   input  logic [3:0]          run_min,
   input  logic [15:0]         rate_step,
   output logic                search_request,
@@ -87,6 +89,7 @@ module preamble_search #(
   slot_t                  slot;
   logic                   granted;
   logic                   found;
+  logic                   down_right_larger;
   logic [8:0]             hit_bin;
   logic [31:0]            hit_power;
 
@@ -266,10 +269,14 @@ module preamble_search #(
   logic signed [23:0] nu2_wide;
   logic [12:0]        rate_negated_low;
   logic               start_carry;
+  logic signed [11:0] delta_rounding;
 
   always_comb begin
     pair_sum = (slot.bin + peak_bin[0]) & mask;
-    twice_offset = $signed({2'b00, slot.bin, 1'b0}) - $signed({{2{nu2[9]}}, nu2}) + 12'sd1;
+    // With t odd, k_u - k_d is odd and one of the two peaks was rounded up. A down peak whose right neighbour is
+    // the larger was rounded down, so the up peak was the one rounded up and delta rounds down.
+    delta_rounding = (nu2[0] && down_right_larger) ? -12'sd1 : 12'sd1;
+    twice_offset = $signed({2'b00, slot.bin, 1'b0}) - $signed({{2{nu2[9]}}, nu2}) + delta_rounding;
     delta = 9'(twice_offset >>> 1) & mask;
     start_offset = {size, 1'b0} + ((pair_value[8:0] >= 9'(size >> 1)) ? 12'(size) : 12'd0) - 12'(pair_value[8:0]);
     rate_wide = {{8{job_rate[15]}}, job_rate};
@@ -409,6 +416,9 @@ module preamble_search #(
       MATCH: begin
         hit <= hit_next;
         found <= found_next;
+        // Registered here, two steps before PAIR_DELTA uses it, because the comparison and the delta adder together
+        // take longer than a cycle
+        down_right_larger <= peak_right_power > peak_left_power;
       end
       DECIDE: begin
         hit_bin <= hit_bin_next;
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 0d5ac76..50a848e 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -198,10 +198,12 @@ def test_pairing():
 
 
 class FakePeak:
-    def __init__(self, bins, powers, above):
+    def __init__(self, bins, powers, above, left=(0, 0, 0), right=(0, 0, 0)):
         self.bins = bins
         self.powers = powers
         self.above = above
+        self.left = list(left)
+        self.right = list(right)
 
 
 def test_search_slot():
@@ -227,6 +229,379 @@ def test_search_slot():
     assert slot.state == search.IDLE
 
 
+# Half-bin pairing
+
+def half_bin_peaks(delta, offset, n_points):
+    """The four roundings of an up peak at delta + offset and a down peak at offset - delta, offset on a half bin.
+
+    Yields (k_u, k_d, up rounded up, down rounded up).
+    """
+    up_lower = math.floor(delta + offset)
+    down_lower = math.floor(offset - delta)
+    for up in (False, True):
+        for down in (False, True):
+            yield (up_lower + up) % n_points, (down_lower + down) % n_points, up, down
+
+
+# N = 128, delta 20, offset 3.5: k_u, k_d, t, the down peak's larger neighbour, delta and r of release 1.0, delta
+# and r of the down-neighbour rule
+HALF_BIN_EXAMPLE = (
+    (23, 111, 6, 112, 20, 0.5, 20, 0.5),
+    (24, 112, 8, 111, 20, -0.5, 20, -0.5),
+    (23, 112, 7, 111, 20, 0.0, 20, 0.0),
+    (24, 111, 7, 112, 21, -1.0, 20, 0.0),
+)
+
+
+def test_pairing_half_bin_example():
+    window = 5000
+    for sf in (7, 8, 9):
+        n_points = 1 << sf
+        for k_u, k_d, t, larger, former, _, delta, _ in HALF_BIN_EXAMPLE:
+            k_d += n_points - 128
+            larger += n_points - 128
+            right_larger = larger == k_d + 1
+            start, nu2, found, down_start = search.pair(k_u, k_d, window, sf, right_larger)
+            assert (nu2, found, down_start, start) == (t, delta, window - delta, window - delta + 2 * n_points)
+            assert search.pair(k_u, k_d, window, sf)[2] == former
+
+
+def test_half_bin_residual():
+    """The first data symbol's peak lies r = (nu - nu2/2) + (delta_true - delta) bins from its value, which is
+    -e_u for even t and -e_u - c/2 for odd t."""
+    nu = 3.5
+    delta_true = 20
+    for k_u, k_d, t, larger, former, former_residual, delta, residual in HALF_BIN_EXAMPLE:
+        right_larger = larger == k_d + 1
+        _, nu2, found, _ = search.pair(k_u, k_d, 5000, 7, right_larger)
+        assert (nu - nu2 / 2) + (delta_true - found) == residual
+        assert (nu - nu2 / 2) + (delta_true - search.pair(k_u, k_d, 5000, 7)[2]) == former_residual
+
+        up_error = k_u - (delta_true + nu)
+        rounding = -1 if t % 2 and right_larger else 1
+        assert residual == (-up_error if t % 2 == 0 else -up_error - rounding / 2)
+
+        # Odd t reads the symbol on its bin, even t leaves it on a bin edge
+        assert abs(residual) == (0.5 if t % 2 == 0 else 0.0)
+
+
+def test_pairing_half_bin_each_sf():
+    window = 70000
+    for sf in (7, 8, 9):
+        n_points = 1 << sf
+        for delta in (20, n_points // 4 + 3, n_points // 2 - 5, n_points // 2 + 7, 3 * n_points // 4 - 1):
+            for offset in (3.5, -0.5, -7.5, n_points / 16 + 0.5):
+                expected = window - delta if delta < n_points // 2 else window - delta + n_points
+                for k_u, k_d, up, down in half_bin_peaks(delta, offset, n_points):
+                    start, nu2, found, down_start = search.pair(k_u, k_d, window, sf, not down)
+                    assert nu2 == 2 * offset - 1 + up + down
+                    assert (found, down_start, start) == (delta, expected, expected + 2 * n_points)
+                    former = search.pair(k_u, k_d, window, sf)[2]
+                    assert former == (delta + 1 if up and not down else delta), (sf, delta, offset, k_u, k_d)
+
+
+def test_pairing_bin_wraps():
+    """Peaks at -0.5 bin fall on N - 1 or 0, the down peak first, then the up peak."""
+    window = 3000
+    delta = 12
+    for sf in (7, 9):
+        n_points = 1 << sf
+        for offset in (delta - 0.5, -delta - 0.5):
+            seen = set()
+            for k_u, k_d, up, down in half_bin_peaks(delta, offset, n_points):
+                seen.add(k_d if offset > 0 else k_u)
+                _, nu2, found, down_start = search.pair(k_u, k_d, window, sf, not down)
+                assert (nu2, found, down_start) == (2 * offset - 1 + up + down, delta, window - delta)
+            assert seen == {0, n_points - 1}
+
+
+def wrapped_down_peak(sf, low_power, high_power):
+    """Detector result of a down window whose peak lies between bins N - 1 and 0."""
+    n_points = 1 << sf
+    re = np.zeros(n_points, dtype=np.int64)
+    im = np.zeros(n_points, dtype=np.int64)
+    re[n_points - 2] = 200
+    re[n_points - 1] = low_power
+    re[0] = high_power
+    re[1] = 300
+    return arith.peak_detect(re, im, sf, 0x50)
+
+
+def test_down_job_neighbours_wrap():
+    """The comparison at k_d = 0 is between P(1) and P(N - 1), and at k_d = N - 1 between P(0) and P(N - 2).
+
+    delta 12 and an offset of 11.5 put the up peak at 23.5 and the down peak at -0.5.
+    """
+    window = 3000
+    delta = 12
+    for sf in (7, 9):
+        n_points = 1 << sf
+        for k_u, low, high in ((23, 900, 1000), (24, 1000, 900)):
+            peak = wrapped_down_peak(sf, low, high)
+            k_d = peak.bins[0]
+            assert k_d == (0 if high > low else n_points - 1)
+            assert (k_u + k_d) % 2 == 1
+            slot = search.Slot()
+            slot.valid = True
+            slot.state = search.CANDIDATE
+            slot.bin = k_u
+            slot.power = 1
+            found = search.down_job(slot, peak, window, sf)
+
+            # k_d = 0 was rounded up, k_d = N - 1 down, and both give delta 12
+            assert (peak.right[0] > peak.left[0]) == (k_d == n_points - 1)
+            assert found == (window - delta + 2 * n_points, 23)
+
+
+def test_pairing_delta_near_half_symbol():
+    """At a true delta of N/2 - 1, c = -1 takes 2*k_u - nu2 = N - 1 to delta = N/2 - 1 where release 1.0 gave N/2.
+
+    T_d then moves from w + N/2 to w - N/2 + 1. That is right when the window that starts in the first down-chirp
+    finds the preamble, and a whole symbol early when the window that holds both chirps finds it (release 1.0 was
+    one sample early there). The specification accepts it (Known limitations, Timing near half a symbol).
+    """
+    window = 9000
+    for sf in (7, 8, 9):
+        n_points = 1 << sf
+        half = n_points // 2
+        for k_u, k_d, up, down in half_bin_peaks(half - 1, 2.5, n_points):
+            _, nu2, found, down_start = search.pair(k_u, k_d, window, sf, not down)
+            assert (found, down_start) == (half - 1, window - half + 1)
+            _, _, former, former_start = search.pair(k_u, k_d, window, sf)
+            if up and not down:
+                assert 2 * k_u - nu2 == n_points - 1
+                assert (former, former_start) == (half, window + half)
+                both_chirps = window - (half - 1) + n_points
+                assert (both_chirps - former_start, both_chirps - down_start) == (1, n_points)
+            else:
+                assert former == half - 1
+        for k_u, k_d, up, down in half_bin_peaks(half, 2.5, n_points):
+            _, _, found, down_start = search.pair(k_u, k_d, window, sf, not down)
+            assert (found, down_start) == (half, window + half)
+
+    # The example at N = 128 with an offset of 3.5
+    assert search.pair(67, 68, window, 7, True)[2:] == (63, window - 63)
+    assert search.pair(67, 68, window, 7)[2:] == (64, window + 64)
+
+
+def test_down_job_rounding():
+    """The down job compares the neighbours of its own largest bin, and a tie keeps the rounding of release 1.0."""
+    window = 4000
+    powers = [901, 1, 1]
+    above = [True, True, True]
+    cases = (
+        # k_d, left and right neighbours of the three bins, delta
+        (111, (100, 900, 0), (500, 0, 900), 20),
+        (111, (500, 0, 900), (100, 900, 0), 21),
+        (111, (300, 0, 900), (300, 900, 0), 21),
+        (112, (100, 0, 0), (500, 0, 0), 20),
+        (112, (500, 0, 0), (100, 0, 0), 20),
+    )
+    for k_d, left, right, delta in cases:
+        slot = search.Slot()
+        slot.valid = True
+        slot.state = search.CANDIDATE
+        slot.bin = 24
+        slot.power = 900
+        found = search.down_job(slot, FakePeak([k_d, 50, 90], powers, above, left=left, right=right), window, 7)
+        assert found == (window - delta + 256, (24 + k_d) % 128)
+        assert (slot.state, slot.bin, slot.power) == (search.IDLE, 0, 0)
+
+
+def half_bin_decoding(sf, bursts, former, noise=(60.0,) * 4, seeds=None):
+    """Symbol values, opening start and opening pair of bursts on channels 0 to 3 in a nominal run.
+
+    former selects the pairing of release 1.0, which always rounds delta up. An opening pair is (k_u, k_d, t,
+    down peak's right neighbour the larger, window).
+    """
+    if seeds is None:
+        seeds = [10 * sf + channel for channel in range(len(bursts))]
+    stimulus = system.Stimulus()
+    stimulus.write(system.REG_SEARCH, 0x000102)
+    stimulus.write(system.REG_TRACK, 3 | (3 << 8))
+    for channel in range(len(bursts)):
+        stimulus.write(system.REG_CHAN + channel, 1 | ((sf - 7) << 1))
+    stimulus.idle(32)
+    count = int(2 * (max(burst.end for burst in bursts) + 8))
+    inputs = [signal.channel_inputs(count, [burst], noise=noise[channel], seed=seeds[channel])
+              for channel, burst in enumerate(bursts)]
+    for index in range(count):
+        for channel in range(len(bursts)):
+            stimulus.sample(channel, *inputs[channel][index])
+    stimulus.idle(3000)
+
+    # The trace gives only start and nu2, so the down job is wrapped to see the bins of each pair
+    n_points = 1 << sf
+    found = []
+    pair = search.pair
+    down_job = search.down_job
+
+    def recording_down_job(slot, peak, window, job_sf):
+        k_u = slot.bin
+        result = down_job(slot, peak, window, job_sf)
+        if result is not None:
+            found.append((k_u, peak.bins[0], (k_u + peak.bins[0]) % n_points, peak.right[0] > peak.left[0],
+                          window))
+        return result
+
+    search.down_job = recording_down_job
+    if former:
+        search.pair = lambda k_u, k_d, window, job_sf, down_rounded_down=False: pair(k_u, k_d, window, job_sf)
+    try:
+        model = system.run(stimulus.entries, system.NOMINAL, 21, trace=True)
+    finally:
+        search.down_job = down_job
+        search.pair = pair
+    assert model.job_drops == 0
+
+    # Every found preamble is noted once, followed by its open or merge
+    pairs = iter(found)
+    last = None
+    openings = {}
+    for _, _, text in model.trace:
+        words = text.split()
+        if text.startswith('preamble found'):
+            last = next(pairs)
+        elif text.startswith('open row') and int(words[2]) % 4 == 0:
+            openings.setdefault(int(words[2]) // 4, (int(words[4]), last))
+    values = [[(record.word >> 14) & 511 for record in model.delivered
+               if record.kind == 'symbol' and record.row == 4 * channel] for channel in range(len(bursts))]
+    return values, [openings.get(channel, (None, None)) for channel in range(len(bursts))]
+
+
+def test_half_bin_bursts():
+    """Bursts at half-bin offsets with fractional timing, decoded with the pairing of release 1.0 and with the
+    down-neighbour rule. Every window phase has delta at least 3N/16 away from N/2.
+
+    With t even the first data symbol lies on a bin edge whatever the rounding, so those bursts are only held to
+    their 1.0 result.
+    """
+    fractions = (0.125, 0.25, 0.375, 0.625, 0.75, 0.875, 0.0625, 0.9375)
+    wrong = {True: [], False: []}
+    misses = []
+    fixed = []
+    odd = 0
+    total = 0
+    for sf in (7, 8, 9):
+        n_points = 1 << sf
+        bursts = []
+        for index, fraction in enumerate(fractions):
+            start = n_points // 2 * (1 + index % 2) + 3 * n_points // 16 + (5 * index) % (n_points // 8) + fraction
+            offset = (3 * index) % 15 - 7 + 0.5
+            symbols = [(37 * index + 11) % n_points, (91 * index + 41) % n_points, (53 * index + 100) % n_points]
+            bursts.append(signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset, amplitude=900,
+                                       phase=0.7 * index))
+        for group in (bursts[:4], bursts[4:]):
+            results = {former: half_bin_decoding(sf, group, former) for former in (True, False)}
+            for channel, burst in enumerate(group):
+                total += 1
+                name = 'SF %d start %8.4f offset %4.1f' % (sf, burst.start, burst.offset)
+                right = {}
+                line = name + ' sent %s' % burst.symbols
+                for former in (True, False):
+                    values, openings = results[former]
+                    start, opening = openings[channel]
+                    right[former] = values[channel] == burst.symbols
+                    if not right[former]:
+                        wrong[former].append(name)
+                    line += ' | %s %s at %s' % ('1.0' if former else 'new', values[channel], start)
+                k_u, k_d, t, right_larger, _ = results[False][1][channel][1]
+                line += ' | k_u %d k_d %d t %d %s' % (k_u, k_d, t, 'right' if right_larger else 'left')
+                print('      ' + line + ' (data at %.4f)' % burst.data_start)
+                odd += t % 2
+                if right[True] and not right[False]:
+                    misses.append(name + ' decodes with release 1.0 only')
+                elif t % 2 and not right[False]:
+                    misses.append(name + ' has t odd and decodes wrong')
+                elif right[False] and not right[True]:
+                    fixed.append(name)
+    print('      %d bursts, %d with t odd: %d misdecoded with the pairing of release 1.0, %d with the down-neighbour '
+          'rule' % (total, odd, len(wrong[True]), len(wrong[False])))
+    for former in (True, False):
+        for name in wrong[former]:
+            print('      misdecoded with %s: %s' % ('release 1.0' if former else 'the down-neighbour rule', name))
+    assert not misses, misses
+
+    # Without a burst that only the new rule decodes, the test would pass on release 1.0
+    assert fixed
+
+
+def sweep_bursts(sf, noisy, job):
+    """Four bursts of one run of the half-bin sweep, with the noise and noise seed of each channel.
+
+    Timing and offset fractions are uniform in [0, 1) and both window phases keep delta N/8 or more from N/2.
+    """
+    n_points = 1 << sf
+    generator = np.random.default_rng([sf, int(not noisy), job])
+    bursts = []
+    noise = []
+    seeds = []
+    for _ in range(4):
+        half = int(generator.integers(1, 4))
+        whole = int(generator.integers(n_points // 8, 3 * n_points // 8))
+        start = n_points // 2 * half + whole + float(generator.random())
+        offset = int(generator.integers(-8, 8)) + float(generator.random())
+        phase = float(generator.random())
+        amplitude = float(generator.uniform(800.0, 1000.0))
+        noise.append(float(generator.uniform(100.0, 150.0)) if noisy else 0.0)
+        seeds.append(int(generator.integers(1 << 30)))
+        symbols = [int(value) for value in generator.integers(0, n_points, 3)]
+        bursts.append(signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset,
+                                   amplitude=amplitude, phase=phase))
+    return bursts, noise, seeds
+
+
+def half_bin_sweep(runs):
+    """Bursts misdecoded with the pairing of release 1.0 and with the down-neighbour rule, each as (SF, noisy,
+    job, channel). runs holds (SF, noisy, job)."""
+    wrong = {True: set(), False: set()}
+    for sf, noisy, job in runs:
+        bursts, noise, seeds = sweep_bursts(sf, noisy, job)
+        for former in (True, False):
+            values, _ = half_bin_decoding(sf, bursts, former, noise, seeds)
+            for channel, burst in enumerate(bursts):
+                if values[channel] != burst.symbols:
+                    wrong[former].add((sf, noisy, job, channel))
+    return wrong[True], wrong[False]
+
+
+# The sweep over jobs 0 to 59 of every SF, with and without noise, misdecodes 504 of its 1,440 bursts with release
+# 1.0 and 463 with the down-neighbour rule. These are the five that only the new rule misdecodes. All have t odd and
+# both peaks below their true positions, so the down peak's right neighbour is the larger although the up peak was
+# rounded down.
+HALF_BIN_SWEEP_BROKEN = {
+    (7, True, 52, 0),
+    (7, True, 57, 2),
+    (8, True, 27, 2),
+    (9, False, 7, 2),
+    (9, True, 30, 2),
+}
+
+
+def test_half_bin_sweep():
+    """Bursts with random timing and offset fractions, decoded with the pairing of release 1.0 and with the
+    down-neighbour rule.
+
+    Either rule misdecodes about a third of such bursts, most of them with the start between 0.25 and 0.75 chip
+    past a whole chip, where the up peak often lands off its nearest bin. The 160 bursts of SF 7 jobs 0 to 19 lose
+    45 with release 1.0 and 36 with the down-neighbour rule, and the new rule breaks none of them. The runs holding
+    the five bursts that the new rule breaks in the wider sweep are run again, and no other burst may join them.
+    """
+    runs = [(7, noisy, job) for noisy in (True, False) for job in range(20)]
+    former, current = half_bin_sweep(runs)
+    print('      SF 7 jobs 0 to 19: %d bursts, %d misdecoded with the pairing of release 1.0, %d with the '
+          'down-neighbour rule, %d by the new rule only' % (4 * len(runs), len(former), len(current),
+                                                           len(current - former)))
+    assert len(current) <= 36
+
+    # Known misses of the new rule
+    listed = sorted({(sf, noisy, job) for sf, noisy, job, _ in HALF_BIN_SWEEP_BROKEN})
+    listed_former, listed_current = half_bin_sweep(listed)
+    broken = (current - former) | (listed_current - listed_former)
+    print('      broken by the new rule: %s' % sorted(broken))
+    assert broken <= HALF_BIN_SWEEP_BROKEN, sorted(broken - HALF_BIN_SWEEP_BROKEN)
+
+
 def test_decoded_burst():
     stimulus = system.Stimulus()
     stimulus.write(system.REG_TRACK, 3 | (6 << 8))
