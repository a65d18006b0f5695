diff --git a/doc/interface.rst b/doc/interface.rst
index 6baac97..b3efbc0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,7 +211,7 @@ Registers
      - THRESHOLD
      - RW
      - 0
-     - 15:0 peak threshold
+     - 15:0 channel 0 peak threshold; a write sets both channels' thresholds
    * - 0x038
      - REF_INDEX
      - RW
@@ -255,6 +255,29 @@ Registers
      - RO
      - 0
      - the same for channel 1
+   * - 0x058
+     - THRESHOLD1
+     - RW
+     - 0
+     - 15:0 channel 1 peak threshold; a write sets channel 1's alone
+
+A write of THRESHOLD puts each strobed byte of bits 15:0 into both THRESHOLD
+and THRESHOLD1, and each register keeps its own unstrobed bytes. With
+THRESHOLD at 0x1234 and THRESHOLD1 at 0xBE34, a write of 0x55AA with wstrb
+0001 leaves 0x12AA and 0xBEAA. Firmware that writes only THRESHOLD therefore
+gives both channels one threshold. To give the channels different
+thresholds, write THRESHOLD first and THRESHOLD1 after it.
+
+The peak scan of each channel compares every energy with that channel's
+threshold, taken when its scan starts (plan, Peak scan). A threshold written
+while a pass is queued, or running but not yet scanning, applies to that
+pass's scan, and one written during a scan applies from the next scan on.
+Channel 1 can start its scan a few core cycles after channel 0, so a write that
+lands between the two starts applies to channel 1 in that pass and to
+channel 0 from the next. A scan of channel 1 that starts between a THRESHOLD
+write and the THRESHOLD1 write after it uses the THRESHOLD value. To avoid
+both, change thresholds while no pass with a scan is queued or running
+(STATUS bit 4 clear and bits 6:5 zero).
 
 Commands
 ~~~~~~~~
@@ -300,7 +323,7 @@ Further rules where requests meet:
 
 - Address bits 1:0 are ignored. Writes to read-only registers are ignored and
   respond OKAY. Reads of COMMAND and REF_DATA return 0 with OKAY. Offset
-  0x01C and every offset above 0x054 respond DECERR.
+  0x01C and every offset above 0x058 respond DECERR.
 - Unstrobed bytes of REF_DATA are written as 0. A PASS_CTRL write merges the
   strobed bytes with the stored value and pushes in every case.
 - A read command and a write command accepted in the same cycle reach the
diff --git a/doc/plan.rst b/doc/plan.rst
index f805671..4849067 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -265,7 +265,10 @@ of 48 lanes takes 96 cycles of a segment's 512.
 Peak scan. A pass with the scan flag scans its region after its last drain:
 words {h, k} for h = base .. base + LANES - 1 and k = 0 .. 3 in address order,
 and each bin in ascending order. Every energy strictly greater than the
-threshold leaves as one record. The threshold is taken when the scan starts.
+threshold of its channel (THRESHOLD for channel 0, THRESHOLD1 for channel 1)
+leaves as one record. Each channel takes its threshold when its scan starts,
+so a threshold written while a pass is queued, or running but not yet
+scanning, applies to that pass's scan.
 A record is held until the result stream accepts it. The scan is the tail of
 its pass: the next pass starts only after the last record of every enabled
 channel has been taken into the result stream's output register, so no scan
diff --git a/model/barite_model.py b/model/barite_model.py
index ceae9b8..5c9b5b1 100644
--- a/model/barite_model.py
+++ b/model/barite_model.py
@@ -207,6 +207,49 @@ class Pcs:
         return records
 
 
+# peak thresholds
+
+THRESHOLD_BITS = 16
+
+
+class Thresholds:
+    """THRESHOLD and THRESHOLD1, the peak thresholds of channels 0 and 1. A
+    THRESHOLD write sets the strobed bytes of both, so firmware that writes
+    only THRESHOLD gives both channels one threshold."""
+
+    def __init__(self):
+        self.values = [0, 0]
+
+    def _write(self, channels, data, strobe):
+        for n in range(THRESHOLD_BITS // 8):
+            if strobe >> n & 1:
+                mask = 0xFF << (8 * n)
+                for channel in channels:
+                    self.values[channel] = self.values[channel] & ~mask | data & mask
+
+    def write_threshold(self, data, strobe=0xF):
+        self._write((0, 1), data, strobe)
+
+    def write_threshold1(self, data, strobe=0xF):
+        self._write((1,), data, strobe)
+
+    def pair(self):
+        return tuple(self.values)
+
+
+def pass_thresholds(thresholds, count):
+    """One (channel 0, channel 1) pair for each of count passes, from one pair
+    for all of them or a list of pairs, each the values its scan takes."""
+    if len(thresholds) == 2 and all(isinstance(value, int) for value in thresholds):
+        thresholds = [tuple(thresholds)] * count
+    if len(thresholds) != count:
+        raise ValueError(f"{len(thresholds)} threshold pairs for {count} passes")
+    for pair in thresholds:
+        if len(pair) != 2 or not all(0 <= value <= ENERGY_MAX for value in pair):
+            raise ValueError(f"threshold pair {pair} out of range")
+    return [tuple(pair) for pair in thresholds]
+
+
 # pass descriptors
 
 @dataclass(frozen=True)
@@ -259,13 +302,14 @@ class PassResult:
     records: list = field(default_factory=lambda: [[], []])
 
 
-def run_passes(samples, chips, passes, threshold, stores=None):
+def run_passes(samples, chips, passes, thresholds, stores=None):
     """Runs passes over the snapshot samples. chips[channel][lane] holds (r_i, r_q).
+    thresholds gives (THRESHOLD, THRESHOLD1) for every pass, or one pair for each.
     Each result's pcs entry is the channel's 256 PCS words after that pass."""
     lanes = len(chips[0])
     stores = stores or (Pcs(), Pcs())
     results = []
-    for desc in passes:
+    for desc, threshold in zip(passes, pass_thresholds(thresholds, len(passes))):
         if desc.base + lanes > HYPOTHESES:
             raise ValueError(f"pass tag {desc.tag}: base {desc.base} + {lanes} lanes exceeds {HYPOTHESES}")
         result = PassResult()
@@ -279,7 +323,8 @@ def run_passes(samples, chips, passes, threshold, stores=None):
             result.dumps[channel] = dumps
             result.pcs[channel] = stores[channel].words()
             if desc.scan:
-                result.records[channel] = stores[channel].scan(desc.base, lanes, threshold, channel, desc.tag)
+                result.records[channel] = stores[channel].scan(desc.base, lanes, threshold[channel], channel,
+                                                               desc.tag)
         results.append(result)
     return results
 
@@ -313,7 +358,9 @@ def load_cases(directory):
     sets = {}
     for name in ("workload", "offsets"):
         passes = [Pass.from_descriptor(value) for value in read_hex(directory / f"{name}_passes.hex")]
-        sets[name] = (passes, read_hex(directory / f"{name}_threshold.hex")[0])
+        # each case set gives both channels one threshold, as THRESHOLD alone does
+        threshold = read_hex(directory / f"{name}_threshold.hex")[0]
+        sets[name] = (passes, (threshold, threshold))
     return dfe, chips, sets
 
 
@@ -325,8 +372,8 @@ def dump(cases, out):
     write_hex(out / "capture.hex", words, 32, header)
     samples = snapshot_samples(words[:SNAP_WORDS])
 
-    for name, (passes, threshold) in sets.items():
-        results = run_passes(samples, chips, passes, threshold)
+    for name, (passes, thresholds) in sets.items():
+        results = run_passes(samples, chips, passes, thresholds)
         for number, (desc, result) in enumerate(zip(passes, results)):
             for channel in (0, 1):
                 if result.decimated[channel] is None:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index bc50cd9..76dbc58 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -169,7 +169,7 @@ def build(lanes):
     files = {}
     sets = {}
     for name, passes in (("workload", workload_passes(CARRIER_FREQ)), ("offsets", offsets_passes(CARRIER_FREQ, lanes))):
-        results = model.run_passes(samples, chips, passes, threshold=model.ENERGY_MAX)
+        results = model.run_passes(samples, chips, passes, thresholds=(model.ENERGY_MAX, model.ENERGY_MAX))
         scanned = [(desc, result) for desc, result in zip(passes, results) if desc.scan]
         regions = [region for desc, result in scanned for region in region_energies(result, desc, lanes)]
         if name == "workload":
diff --git a/model/test_model.py b/model/test_model.py
index d6cda5f..451fee8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -96,6 +96,50 @@ def test_pcs_accumulate_and_scan():
     assert fields == {"energy": 18, "bin": 2, "hypothesis": 8, "channel": 1, "tag": 0xA5, "stamp": 3}
 
 
+def test_threshold_registers():
+    thresholds = model.Thresholds()
+    thresholds.write_threshold(0xABCD1234)
+    assert thresholds.pair() == (0x1234, 0x1234)
+    thresholds.write_threshold1(0x0000BEEF, strobe=0b0010)
+    assert thresholds.pair() == (0x1234, 0xBE34)
+    # byte for byte: the unstrobed byte of THRESHOLD1 keeps its own value
+    thresholds.write_threshold(0x000055AA, strobe=0b0001)
+    assert thresholds.pair() == (0x12AA, 0xBEAA)
+    thresholds.write_threshold(0xFFFF0000, strobe=0b1100)
+    assert thresholds.pair() == (0x12AA, 0xBEAA)
+    thresholds.write_threshold1(0x00007FFF)
+    assert thresholds.pair() == (0x12AA, 0x7FFF)
+
+
+def test_scan_per_channel_threshold():
+    # channel 0 sees twice the energy of channel 1 in every bin
+    samples = [(8, 0)] * model.SNAP_SAMPLES
+    chips = [[([1] * model.CHIPS, [1] * model.CHIPS)], [([1] * 64 + [-1] * 64, [1] * model.CHIPS)]]
+    decimated = model.replay(samples, 0, 0)
+    energies = [model.energy(*model.correlate(decimated, chips[channel])[0][0], 8) for channel in (0, 1)]
+    assert energies == [6272, 3136]
+    desc = model.Pass(start=(0, 0), freq=(0, 0), overwrite=True, scan=True, shift=8, base=5, tag=0x33)
+    middle = (energies[0] + energies[1]) // 2
+    counts = []
+    for thresholds in ((energies[1] - 1, middle), (middle, energies[1] - 1), (energies[0], energies[0])):
+        result = model.run_passes(samples, chips, [desc], thresholds)[0]
+        counts.append([len(result.records[channel]) for channel in (0, 1)])
+        for channel in (0, 1):
+            for value in result.records[channel]:
+                fields = model.record_fields(value)
+                assert fields["channel"] == channel and fields["energy"] > thresholds[channel]
+    assert counts == [[model.BINS, 0], [model.BINS, model.BINS], [0, 0]]
+
+    # each pass's scan takes its own pair
+    results = model.run_passes(samples, chips, [desc, desc], [(middle, middle), (0, 0)])
+    assert [len(result.records[1]) for result in results] == [0, model.BINS]
+    try:
+        model.run_passes(samples, chips, [desc, desc], [(0, 0)])
+        raise AssertionError("one threshold pair for two passes was accepted")
+    except ValueError:
+        pass
+
+
 def test_pass_descriptor():
     desc = model.Pass(start=(16383, 5), freq=(0xDEADBEEF, 1), enable=2, overwrite=True,
                       shift=31, base=32, tag=0x81)
diff --git a/rtl/barite_srch.sv b/rtl/barite_srch.sv
index 37afc10..6d57c6f 100644
--- a/rtl/barite_srch.sv
+++ b/rtl/barite_srch.sv
@@ -227,6 +227,7 @@ module barite_srch #(
   logic         pass_overwrite;
   logic         pass_scan;
   logic [15:0]  pass_threshold;
+  logic [15:0]  pass_threshold1;
   logic [7:0]   pass_tag;
   logic [28:0]  pass_stamp;
   logic [1:0]   pass_done;
@@ -249,6 +250,7 @@ module barite_srch #(
   logic [31:0]  core_pass_stamp;
   logic [31:0]  core_latency [2];
   logic [31:0]  threshold_cfg;
+  logic [31:0]  threshold1_cfg;
 
   srch_sched #(.LANES(LANES)) u_sched (
     .clk             (core_root),
@@ -267,6 +269,7 @@ module barite_srch #(
     .pass_stamp_out  (core_pass_stamp),
     .latency         (core_latency),
     .threshold_in    (threshold_cfg[15:0]),
+    .threshold1_in   (threshold1_cfg[15:0]),
     .cap_start       (cap_start),
     .capturing       (capturing),
     .snap_valid      (snap_valid),
@@ -285,6 +288,7 @@ module barite_srch #(
     .pass_overwrite  (pass_overwrite),
     .pass_scan       (pass_scan),
     .pass_threshold  (pass_threshold),
+    .pass_threshold1 (pass_threshold1),
     .pass_tag        (pass_tag),
     .pass_stamp      (pass_stamp),
     .pass_done       (pass_done),
@@ -329,7 +333,8 @@ module barite_srch #(
     .core_cycle   (core_cycle),
     .pass_stamp   (core_pass_stamp),
     .latency      (core_latency),
-    .threshold    (threshold_cfg)
+    .threshold    (threshold_cfg),
+    .threshold1   (threshold1_cfg)
   );
 
   // replay channels
@@ -459,7 +464,7 @@ module barite_srch #(
     .shift       (pass_shift),
     .overwrite   (pass_overwrite),
     .scan        (pass_scan),
-    .threshold   (pass_threshold),
+    .threshold   (pass_threshold1),
     .tag         (pass_tag),
     .stamp       (pass_stamp),
     .pass_done   (pass_done[1]),
diff --git a/rtl/srch_regs.sv b/rtl/srch_regs.sv
index 445c3ed..5a77d31 100644
--- a/rtl/srch_regs.sv
+++ b/rtl/srch_regs.sv
@@ -39,7 +39,8 @@ module srch_regs #(
   input  logic [31:0]  core_cycle,
   input  logic [31:0]  pass_stamp,
   input  logic [31:0]  latency [2],
-  output logic [31:0]  threshold
+  output logic [31:0]  threshold,
+  output logic [31:0]  threshold1
 );
 
   localparam logic [2:0] CMD_CAPTURE = 3'd0;
@@ -72,6 +73,7 @@ module srch_regs #(
   localparam logic [9:0] ADDR_PASS_STAMP  = 10'h013;
   localparam logic [9:0] ADDR_LATENCY0    = 10'h014;
   localparam logic [9:0] ADDR_LATENCY1    = 10'h015;
+  localparam logic [9:0] ADDR_THRESHOLD1  = 10'h016;
 
   localparam logic [31:0] ID_VALUE     = 32'h5352_4348;
   localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd2, 8'(LANES)};
@@ -179,7 +181,7 @@ module srch_regs #(
       ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERROR,
       ADDR_PASS_START0, ADDR_PASS_FREQ0, ADDR_PASS_START1, ADDR_PASS_FREQ1,
       ADDR_THRESHOLD, ADDR_REF_INDEX, ADDR_SNAP_INDEX, ADDR_SNAP_DATA,
-      ADDR_CYCLE, ADDR_PASS_STAMP, ADDR_LATENCY0, ADDR_LATENCY1: ;
+      ADDR_CYCLE, ADDR_PASS_STAMP, ADDR_LATENCY0, ADDR_LATENCY1, ADDR_THRESHOLD1: ;
       ADDR_COMMAND: begin
         write_cmd  = w_strb[0] && w_data[0];
       end
@@ -207,7 +209,7 @@ module srch_regs #(
   logic read_known;
   logic read_snap;
 
-  assign read_known = ar_addr <= ADDR_LATENCY1 && ar_addr != 10'h007;
+  assign read_known = ar_addr <= ADDR_THRESHOLD1 && ar_addr != 10'h007;
   assign read_snap  = ar_addr == ADDR_SNAP_DATA;
 
   logic read_immediate;
@@ -287,6 +289,7 @@ module srch_regs #(
   logic [31:0] pass_freq1;
   logic [23:0] pass_ctrl;
   logic [15:0] threshold_value;
+  logic [15:0] threshold1_value;
   logic        snap_index_written;
 
   always_ff @(posedge clk) begin
@@ -313,6 +316,7 @@ module srch_regs #(
       pass_start1     <= 14'd0;
       pass_freq1      <= 32'd0;
       threshold_value <= 16'd0;
+      threshold1_value <= 16'd0;
     end else if (write_reg) begin
       case (aw_addr)
         ADDR_IRQ_ENABLE:  irq_enable      <= (irq_enable & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
@@ -320,7 +324,13 @@ module srch_regs #(
         ADDR_PASS_FREQ0:  pass_freq0      <= (pass_freq0 & ~byte_mask) | (w_data & byte_mask);
         ADDR_PASS_START1: pass_start1     <= (pass_start1 & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
         ADDR_PASS_FREQ1:  pass_freq1      <= (pass_freq1 & ~byte_mask) | (w_data & byte_mask);
-        ADDR_THRESHOLD:   threshold_value <= (threshold_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
+        // a write of THRESHOLD sets both channels' thresholds, so that
+        // firmware that knows only THRESHOLD sets one value for both
+        ADDR_THRESHOLD: begin
+          threshold_value  <= (threshold_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
+          threshold1_value <= (threshold1_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
+        end
+        ADDR_THRESHOLD1:  threshold1_value <= (threshold1_value & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
         default: ;
       endcase
     end
@@ -472,6 +482,7 @@ module srch_regs #(
       ADDR_PASS_STAMP:  read_value = pass_stamp;
       ADDR_LATENCY0:    read_value = latency[0];
       ADDR_LATENCY1:    read_value = latency[1];
+      ADDR_THRESHOLD1:  read_value = {16'd0, threshold1_value};
       default:          read_value = 32'd0;
     endcase
   end
@@ -548,7 +559,8 @@ module srch_regs #(
     end
   end
 
-  assign threshold = {16'd0, threshold_value};
+  assign threshold  = {16'd0, threshold_value};
+  assign threshold1 = {16'd0, threshold1_value};
 
   // checks
   always @(posedge clk) begin
diff --git a/rtl/srch_sched.sv b/rtl/srch_sched.sv
index 9da5090..8793751 100644
--- a/rtl/srch_sched.sv
+++ b/rtl/srch_sched.sv
@@ -20,6 +20,7 @@ module srch_sched #(
   output logic [31:0]  pass_stamp_out,
   output logic [31:0]  latency [2],
   input  logic [15:0]  threshold_in,
+  input  logic [15:0]  threshold1_in,
 
   output logic         cap_start,
   input  logic         capturing,
@@ -40,6 +41,7 @@ module srch_sched #(
   output logic         pass_overwrite,
   output logic         pass_scan,
   output logic [15:0]  pass_threshold,
+  output logic [15:0]  pass_threshold1,
   output logic [7:0]   pass_tag,
   output logic [28:0]  pass_stamp,
   input  logic [1:0]   pass_done,
@@ -368,7 +370,8 @@ module srch_sched #(
     end
   end
 
-  assign pass_threshold = threshold_in;
+  assign pass_threshold  = threshold_in;
+  assign pass_threshold1 = threshold1_in;
 
   // pass start stamp
   // channel 0's first grant ends the cycle after the pulse
diff --git a/tb/barite_srch_tb.sv b/tb/barite_srch_tb.sv
index e42f093..8c5be1f 100644
--- a/tb/barite_srch_tb.sv
+++ b/tb/barite_srch_tb.sv
@@ -24,6 +24,8 @@ module barite_srch_tb;
   localparam logic [11:0] ADDR_PASS_STAMP = 12'h04C;
   localparam logic [11:0] ADDR_LATENCY0   = 12'h050;
   localparam logic [11:0] ADDR_LATENCY1   = 12'h054;
+  localparam logic [11:0] ADDR_THRESHOLD1 = 12'h058;
+  localparam logic [11:0] ADDR_LAST       = ADDR_THRESHOLD1;
 
   localparam logic [31:0] ID_VALUE       = 32'h5352_4348;
   localparam logic [31:0] PASS_CTRL_MASK = 32'h00FF_FDFF;
@@ -935,8 +937,10 @@ module barite_srch_tb;
     end while (run_stamp.size() < count);
   endtask
 
-  // expected records of one pass, with its tag, base, enables and stamp
-  task automatic expect_pass(input int set, input int pass, input logic [127:0] desc, input logic [31:0] stamp);
+  // expected records of one pass, with its tag, base, enables and stamp; a channel's records at or below
+  // its floor are left out, which gives the records of a threshold above the vector set's
+  task automatic expect_pass(input int set, input int pass, input logic [127:0] desc, input logic [31:0] stamp,
+                             input int floor0 = -1, input int floor1 = -1);
     logic [31:0] counts = pass_counts(set, pass);
     logic [31:0] ctrl = desc[127:96];
     int          first = record_first[set][pass];
@@ -951,7 +955,7 @@ module barite_srch_tb;
         record[25:20] = 6'(int'(record[25:20]) + hyp_shift);
         record[34:27] = ctrl[23:16];
         record[63:35] = stamp[28:0];
-        if (ctrl[channel])
+        if (ctrl[channel] && int'(record[15:0]) > (channel == 0 ? floor0 : floor1))
           expected_records[channel].push_back(record);
       end
       if (channel == 0)
@@ -1033,6 +1037,7 @@ module barite_srch_tb;
     int worst;
     int interval = 0;
     prepare_passes(0);
+    rd_expect(ADDR_THRESHOLD1, workload_threshold[0]);
     wr(ADDR_IRQ_ENABLE, 32'hF);
     $display("FIGURE passes_start_ns %0d", longint'($realtime));
     run_measure = 1;
@@ -1058,7 +1063,83 @@ module barite_srch_tb;
 
     // the offsets set follows on the same snapshot and references
     wr(ADDR_THRESHOLD, offsets_threshold[0]);
+    rd_expect(ADDR_THRESHOLD1, offsets_threshold[0]);
     test_offsets();
+    test_split_thresholds();
+  endtask
+
+  // The first pass of the offsets set overwrites, so it repeats with other thresholds. The higher
+  // one is a record energy that leaves records of both channels on both sides, and thresholds at or
+  // above the set's threshold leave a subset of the set's records.
+  task automatic test_split_thresholds();
+    logic [31:0]  counts = pass_counts(1, 0);
+    int           first = record_first[1][0];
+    int           total = int'(counts[15:0]) + int'(counts[31:16]);
+    int           low = int'(offsets_threshold[0]);
+    int           high = -1;
+    int           best = 0;
+    int           above [2];
+    int           between [2];
+    int           spread;
+    logic [127:0] desc;
+    logic [63:0]  record;
+    logic [31:0]  data;
+
+    for (int candidate = 0; candidate < total; candidate++) begin
+      int threshold = int'(record_at(1, first + candidate)[15:0]);
+      above = '{0, 0};
+      between = '{0, 0};
+      for (int i = 0; i < total; i++) begin
+        record = record_at(1, first + i);
+        if (int'(record[15:0]) > threshold)
+          above[record[26]]++;
+        else
+          between[record[26]]++;
+      end
+      spread = above[0] < above[1] ? above[0] : above[1];
+      spread = between[0] < spread ? between[0] : spread;
+      spread = between[1] < spread ? between[1] : spread;
+      if (spread > best) begin
+        best = spread;
+        high = threshold;
+      end
+    end
+    if (best == 0)
+      fail("no record energy splits the records of both channels");
+    $display("note: split thresholds %0d and %0d, at least %0d records of each channel on each side", low, high,
+             best);
+    run_measure = 0;
+
+    // channel 0 high, channel 1 low, both written before the push
+    wr(ADDR_THRESHOLD, high);
+    wr(ADDR_THRESHOLD1, low);
+    rd_expect(ADDR_THRESHOLD, high);
+    rd_expect(ADDR_THRESHOLD1, low);
+    desc = with_ctrl(pass_desc(1, 0), -1, -1, 8'hC0);
+    run_clear();
+    run_sync_stamp();
+    run_add(1, 0, desc);
+    run_until_idle(4 * PASS_CYCLES);
+    expect_pass(1, 0, desc, run_stamp[0], high, low);
+    check_records("channel 0 above the channel 1 threshold");
+
+    // channel 0 low, channel 1 high, written while the pass runs ahead of its scan
+    desc = with_ctrl(pass_desc(1, 0), -1, -1, 8'hC1);
+    run_clear();
+    run_sync_stamp();
+    run_add(1, 0, desc);
+    run_until_started(1, 4 * PASS_CYCLES);
+    wr(ADDR_THRESHOLD, low);
+    wr(ADDR_THRESHOLD1, high);
+    rd(ADDR_CYCLE, data);
+    if (data - run_stamp[0] > PASS_CYCLES / 2)
+      fail($sformatf("thresholds written %0d cycles into the pass", data - run_stamp[0]));
+    run_until_idle(4 * PASS_CYCLES);
+    rd_expect(ADDR_THRESHOLD, low);
+    rd_expect(ADDR_THRESHOLD1, high);
+    expect_pass(1, 0, desc, run_stamp[0], low, high);
+    check_records("channel 1 above the channel 0 threshold");
+    rd_expect(ADDR_ERROR, 0);
   endtask
 
   // every window start offset on both channels, 7 followed by 0
@@ -1091,7 +1172,7 @@ module barite_srch_tb;
   } rw_field_t;
 
   task automatic test_registers();
-    rw_field_t   fields [8];
+    rw_field_t   fields [9];
     logic [31:0] data;
     logic [31:0] value;
     logic [31:0] expected;
@@ -1106,8 +1187,9 @@ module barite_srch_tb;
     fields[3] = '{ADDR_START1,     32'h0000_3FFF};
     fields[4] = '{ADDR_FREQ1,      32'hFFFF_FFFF};
     fields[5] = '{ADDR_THRESHOLD,  32'h0000_FFFF};
-    fields[6] = '{ADDR_REF_INDEX,  32'h0000_03FF};
-    fields[7] = '{ADDR_SNAP_INDEX, 32'h0000_1FFF};
+    fields[6] = '{ADDR_THRESHOLD1, 32'h0000_FFFF};
+    fields[7] = '{ADDR_REF_INDEX,  32'h0000_03FF};
+    fields[8] = '{ADDR_SNAP_INDEX, 32'h0000_1FFF};
 
     // reset values
     rd_expect(ADDR_STATUS, 0, 32'hFF);
@@ -1133,13 +1215,13 @@ module barite_srch_tb;
 
     // every address
     for (int addr = 0; addr < 4096; addr += 4) begin
-      mapped = addr <= 12'h054 && addr != 12'h01C;
+      mapped = addr <= ADDR_LAST && addr != 12'h01C;
       axi_read(12'(addr), data, resp);
       if (resp !== (mapped ? OKAY : DECERR))
         fail($sformatf("read of %03h answered %0d", addr, resp));
     end
     rd_expect(ADDR_SNAP_INDEX, 1);
-    for (int addr = 12'h058; addr < 4096; addr += 4) begin
+    for (int addr = ADDR_LAST + 4; addr < 4096; addr += 4) begin
       axi_write(12'(addr), 32'hFFFF_FFFF, 4'hF, resp);
       if (resp !== DECERR)
         fail($sformatf("write to unmapped %03h answered %0d", addr, resp));
@@ -1184,7 +1266,7 @@ module barite_srch_tb;
     end
 
     // read and write accepted in the same cycle
-    for (int i = 1; i < 6; i++) begin
+    for (int i = 1; i < 7; i++) begin
       expected = $urandom & fields[i].mask;
       value = $urandom;
       wr(fields[i].addr, expected);
@@ -1201,6 +1283,8 @@ module barite_srch_tb;
       wr(fields[i].addr, 0);
     end
 
+    threshold_registers();
+
     // a refused push changes no register and sets its flags
     expect_errors(0, 0, "before the refused push");
     write_resp(ADDR_PASS_CTRL, 32'h0000_0003, SLVERR);
@@ -1274,6 +1358,60 @@ module barite_srch_tb;
     expect_errors(0, 0, "after the streams");
   endtask
 
+  // THRESHOLD writes set both thresholds, THRESHOLD1 writes channel 1's alone
+  task automatic threshold_pair_expect(input logic [15:0] expected [2], input string when);
+    logic [31:0] data;
+    rd(ADDR_THRESHOLD, data);
+    if (data !== {16'h0, expected[0]})
+      fail($sformatf("THRESHOLD reads %08h %s, expected %04h", data, when, expected[0]));
+    rd(ADDR_THRESHOLD1, data);
+    if (data !== {16'h0, expected[1]})
+      fail($sformatf("THRESHOLD1 reads %08h %s, expected %04h", data, when, expected[1]));
+  endtask
+
+  task automatic threshold_registers();
+    logic [15:0] expected [2] = '{16'h0, 16'h0};
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [3:0]  strobe;
+    logic [1:0]  resp;
+    bit          second;
+    string       name;
+
+    threshold_pair_expect(expected, "before the strobed writes");
+    for (int n = 0; n < 40; n++) begin
+      second = n < 8 ? n % 2 : $urandom_range(0, 1);
+      name = "THRESHOLD";
+      if (second)
+        name = "THRESHOLD1";
+      value = $urandom;
+      strobe = n < 8 ? 4'(1 << (n / 2)) : 4'($urandom);
+      axi_write(second ? ADDR_THRESHOLD1 : ADDR_THRESHOLD, value, strobe, resp);
+      expect_value("threshold write response", resp, OKAY);
+      for (int b = 0; b < 2; b++)
+        if (strobe[b]) begin
+          expected[1][8*b +: 8] = value[8*b +: 8];
+          if (!second)
+            expected[0][8*b +: 8] = value[8*b +: 8];
+        end
+      threshold_pair_expect(expected, $sformatf("after writing %08h to %s with strobes %04b", value, name, strobe));
+    end
+
+    // the offset above THRESHOLD1 has no register
+    wr(ADDR_THRESHOLD, 32'h0000_1234);
+    wr(ADDR_THRESHOLD1, 32'h0000_ABCD);
+    expected = '{16'h1234, 16'hABCD};
+    write_resp(ADDR_LAST + 4, 32'h0000_5A5A, DECERR);
+    axi_write(ADDR_LAST + 4, 32'h0000_C3C3, 4'h3, resp);
+    expect_value("strobed write above THRESHOLD1", resp, DECERR);
+    axi_read(ADDR_LAST + 4, data, resp);
+    expect_value("read above THRESHOLD1", resp, DECERR);
+    threshold_pair_expect(expected, "after the accesses above THRESHOLD1");
+    wr(ADDR_THRESHOLD, 0);
+    expected = '{16'h0, 16'h0};
+    threshold_pair_expect(expected, "after a THRESHOLD write of 0");
+  endtask
+
   // writes and reads issued without a gap, so that responses follow each other closely
   task automatic ready_streams();
     logic [11:0] stream_write_addr [$];
@@ -1375,6 +1513,7 @@ module barite_srch_tb;
           (r_log[i][33:32] == OKAY && r_log[i][31:0] !== read_expected[i][31:0]))
         fail($sformatf("read %0d of the stream gave %09h, expected %09h", i, r_log[i], read_expected[i]));
     rd_expect(ADDR_THRESHOLD, threshold & 32'hFFFF);
+    rd_expect(ADDR_THRESHOLD1, threshold & 32'hFFFF);
   endtask
 
   // core reset in the middle of a pass
@@ -1495,6 +1634,7 @@ module barite_srch_tb;
     // the threshold again in the first cycle after the reset, before the scan takes it
     write_resp(ADDR_THRESHOLD, offsets_threshold[0], OKAY, 1);
     expect_errors(0, 0, "after the cfg reset");
+    rd_expect(ADDR_THRESHOLD1, offsets_threshold[0]);
     foreach (cfg_reset_addrs[i])
       rd_expect(cfg_reset_addrs[i], 0);
     rd(ADDR_STATUS, data);
@@ -1519,6 +1659,14 @@ module barite_srch_tb;
     expect_errors(0, 0, "long after the passes");
     if (records_seen.size() != 0)
       fail("records after the passes");
+
+    // both thresholds cleared by the cfg reset alone
+    wr(ADDR_THRESHOLD1, 32'h0000_4321);
+    cfg_step();
+    reset_pulse(0, 0, 1);
+    cfg_wait(4);
+    rd_expect(ADDR_THRESHOLD, 0);
+    rd_expect(ADDR_THRESHOLD1, 0);
   endtask
 
   // random traffic on every port, stopped by a reset of everything
@@ -1531,7 +1679,7 @@ module barite_srch_tb;
     logic [11:0] addr;
     traffic_running++;
     while (!traffic_stop) begin
-      addr = $urandom_range(0, 3) == 0 ? 12'($urandom) & 12'hFFC : 12'(4 * $urandom_range(0, 21));
+      addr = $urandom_range(0, 3) == 0 ? 12'($urandom) & 12'hFFC : 12'(4 * $urandom_range(0, ADDR_LAST / 4));
       if ($urandom_range(0, 1))
         axi_write(addr, $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 3), 4'($urandom), resp);
       else
@@ -1577,6 +1725,7 @@ module barite_srch_tb;
     foreach (cfg_reset_addrs[i])
       rd_expect(cfg_reset_addrs[i], 0);
     rd_expect(ADDR_THRESHOLD, 0);
+    rd_expect(ADDR_THRESHOLD1, 0);
     rd_expect(ADDR_PASS_STAMP, 0);
     rd_expect(ADDR_LATENCY0, 0);
     rd_expect(ADDR_LATENCY1, 0);
@@ -2165,16 +2314,10 @@ module barite_srch_tb;
     return {ctrl, 32'h0, 16'd1029, 32'h0, 16'd0};
   endfunction
 
-  task automatic limit_pass(input int tag, input int shift, input bit overwrite, input int threshold,
-                            input int stored_shift);
-    logic [127:0] desc = limit_desc(tag, shift, overwrite);
-    logic [63:0]  record;
-    int           energy;
-    wr(ADDR_THRESHOLD, threshold);
-    run_clear();
-    run_sync_stamp();
-    run_add(0, 0, desc);
-    run_until_idle(6 * PASS_CYCLES);
+  task automatic limit_expect(input int tag, input int shift, input bit overwrite, input int threshold0,
+                              input int threshold1, input int stored_shift, input logic [31:0] stamp);
+    logic [63:0] record;
+    int          energy;
     for (int channel = 0; channel < 2; channel++)
       for (int lane = 0; lane < lanes; lane++)
         for (int bin = 0; bin < 16; bin++) begin
@@ -2183,14 +2326,109 @@ module barite_srch_tb;
             energy += limit_energy(channel, lane, stored_shift);
           if (energy > 65535)
             energy = 65535;
-          if (energy > threshold) begin
-            record = {run_stamp[0][28:0], 8'(tag), 1'(channel), 6'(lane), 4'(bin), 16'(energy)};
+          if (energy > (channel == 0 ? threshold0 : threshold1)) begin
+            record = {stamp[28:0], 8'(tag), 1'(channel), 6'(lane), 4'(bin), 16'(energy)};
             expected_records[channel].push_back(record);
           end
         end
+  endtask
+
+  // THRESHOLD alone, which sets both channels' thresholds
+  task automatic limit_pass(input int tag, input int shift, input bit overwrite, input int threshold,
+                            input int stored_shift);
+    logic [127:0] desc = limit_desc(tag, shift, overwrite);
+    wr(ADDR_THRESHOLD, threshold);
+    rd_expect(ADDR_THRESHOLD1, threshold);
+    run_clear();
+    run_sync_stamp();
+    run_add(0, 0, desc);
+    run_until_idle(6 * PASS_CYCLES);
+    limit_expect(tag, shift, overwrite, threshold, threshold, stored_shift, run_stamp[0]);
     check_records($sformatf("pass %02h on the constant snapshot", tag));
   endtask
 
+  // two lane energies of an overwrite pass that leave lanes of both channels below, between and above
+  task automatic limit_split(input int shift, output int low, output int high);
+    int energies [$];
+    int count [3];
+    int spread;
+    int best = 0;
+    for (int channel = 0; channel < 2; channel++)
+      for (int lane = 0; lane < lanes; lane++)
+        energies.push_back(limit_energy(channel, lane, shift));
+    foreach (energies[i])
+      foreach (energies[j])
+        if (energies[j] > energies[i]) begin
+          spread = lanes;
+          for (int channel = 0; channel < 2; channel++) begin
+            count = '{0, 0, 0};
+            for (int lane = 0; lane < lanes; lane++) begin
+              int energy = energies[channel * lanes + lane];
+              count[energy <= energies[i] ? 0 : energy <= energies[j] ? 1 : 2]++;
+            end
+            for (int k = 0; k < 3; k++)
+              if (count[k] < spread)
+                spread = count[k];
+          end
+          if (spread > best) begin
+            best = spread;
+            low = energies[i];
+            high = energies[j];
+          end
+        end
+    if (best == 0)
+      fail("no pair of lane energies splits the lanes of both channels");
+    $display("note: split thresholds %0d and %0d, at least %0d lanes of each channel in each band", low, high, best);
+  endtask
+
+  // Pass 63 scans with channel 0 high and channel 1 low. Its scan is held by res_ready low while
+  // pass 64 waits in the queue, and the thresholds written then, the other way round, must reach
+  // pass 64 and not the scan already running.
+  task automatic limit_threshold_swap();
+    logic [127:0] desc [2];
+    logic [31:0]  status;
+    int           low;
+    int           high;
+    int           waited = 0;
+
+    desc[0] = limit_desc(8'h63, 9, 1);
+    desc[1] = limit_desc(8'h64, 9, 1);
+    limit_split(9, low, high);
+    wr(ADDR_THRESHOLD, high);
+    wr(ADDR_THRESHOLD1, low);
+    res_ready_mode = 2;
+    run_clear();
+    run_sync_stamp();
+    for (int i = 0; i < 2; i++) begin
+      push_pass(desc[i], OKAY);
+      run_add(0, 0, desc[i]);
+      run_pushed++;
+    end
+
+    // the channels run two cycles apart, so both scans have started well after the first record
+    while (!res_valid) begin
+      if (++waited > 4 * PASS_CYCLES)
+        fail("no record from pass 63");
+      core_wait(1);
+    end
+    core_wait(1000);
+    run_poll();
+    if (run_stamp.size() != 1 || run_status[6:4] != 3'b011)
+      fail($sformatf("pass 64 not queued behind the held scan, STATUS %08h", run_status));
+    wr(ADDR_THRESHOLD, low);
+    wr(ADDR_THRESHOLD1, high);
+    rd_expect(ADDR_THRESHOLD, low);
+    rd_expect(ADDR_THRESHOLD1, high);
+    rd(ADDR_STATUS, status);
+    if (status[6:4] != 3'b011 || !res_valid)
+      fail($sformatf("the scan of pass 63 ended before the thresholds changed, STATUS %08h", status));
+    res_ready_mode = 0;
+    run_until_idle(4 * PASS_CYCLES);
+    limit_expect(8'h63, 9, 1, high, low, 0, run_stamp[0]);
+    limit_expect(8'h64, 9, 1, low, high, 0, run_stamp[1]);
+    check_records("thresholds swapped during a held scan");
+  endtask
+
   task automatic test_limits();
     logic [127:0] value;
     logic [127:0] expected;
@@ -2242,6 +2480,7 @@ module barite_srch_tb;
     run_measure = 0;
     limit_pass(8'h61, 9, 1, 0, 0);
     limit_pass(8'h62, 10, 0, 49200, 9);
+    limit_threshold_swap();
     rd_expect(ADDR_ERROR, 0);
   endtask
 
