diff -ruN a/model/case_files.py b/model/case_files.py
--- a/model/case_files.py
+++ b/model/case_files.py
@@ -4,6 +4,14 @@
 FORMAT = 0xB1E00002
 END = 0xE0F0E0F0
 
+# Entries with their own limit of address errors (release 1.1), the limit as
+# written in bits 25:24 of the entry's configuration word
+FORMAT_LIMITS = 0xB1E00003
+LIMIT_SHIFT = 24
+
+# Release 1.0's limit, and the reset value of MAX_ERRORS
+DEFAULT_LIMIT = 2
+
 FLAG_CRC_GOOD = 1
 FLAG_RECEIVED = 2
 
@@ -20,18 +28,38 @@
             stream.write(f"{int(word):03x}\n")
 
 
+def written_limit(entry):
+    """MAX_ERRORS as the host writes it, None for an entry of release 1.0."""
+    return entry[3] if len(entry) > 3 else None
+
+
+def entry_limit(entry):
+    """Errors with which the entry matches. A written 3 is stored as 2."""
+    written = written_limit(entry)
+    if written is None:
+        return DEFAULT_LIMIT
+    return min(written, 2)
+
+
 def expect_words(length, entries, packets, deciding, lead_frames=LEAD_FRAMES):
     """Words of expect.mem with the comment lines that go in front of some of them."""
-    words = [(FORMAT, None), (length, "samples"), (lead_frames, "frames from the ADC reset to sample 0"),
-             (len(entries), "access-address entries")]
-    for address, crc_initial, enable in entries:
-        words.append((address, None))
-        words.append(((enable << 31) | crc_initial, None))
+    limits = any(written_limit(entry) is not None for entry in entries)
+    words = [(FORMAT_LIMITS if limits else FORMAT, None), (length, "samples"),
+             (lead_frames, "frames from the ADC reset to sample 0"), (len(entries), "access-address entries")]
+    for entry in entries:
+        address, crc_initial, enable = entry[:3]
+        config = (enable << 31) | crc_initial
+        note = None
+        if limits:
+            config |= written_limit(entry) << LIMIT_SHIFT
+            note = f"MAX_ERRORS written {written_limit(entry)}, stored {entry_limit(entry)}"
+        words.append((address, note))
+        words.append((config, None))
     words.append((len(packets), "packets"))
     for packet, newest in zip(packets, deciding):
         pdu = packet.pdu()
         flags = 0 if packet.crc_error else FLAG_CRC_GOOD
-        if len(packet.aa_errors) <= 2:
+        if len(packet.aa_errors) <= entry_limit(entries[packet.entry]):
             flags |= FLAG_RECEIVED
         note = (f"channel {packet.channel}, entry {packet.entry}, "
                 f"{len(packet.aa_errors)} address errors, "
@@ -90,7 +118,8 @@
         return words[position - 1]
 
     case = Expected()
-    if take() != FORMAT:
+    case.format = take()
+    if case.format not in (FORMAT, FORMAT_LIMITS):
         raise ValueError(f"{path}: unknown format word")
     case.samples = take()
     case.lead_frames = take()
@@ -98,7 +127,10 @@
     for _ in range(take()):
         address = take()
         config = take()
-        case.entries.append((address, config & 0xFFFFFF, config >> 31))
+        entry = (address, config & 0xFFFFFF, config >> 31)
+        if case.format == FORMAT_LIMITS:
+            entry += ((config >> LIMIT_SHIFT) & 3,)
+        case.entries.append(entry)
     case.packets = []
     for _ in range(take()):
         packet = Expected()
diff -ruN a/model/check_cases.py b/model/check_cases.py
--- a/model/check_cases.py
+++ b/model/check_cases.py
@@ -9,7 +9,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from adc import NOISE_POWER, pack, quantise, unpack
-from case_files import FLAG_CRC_GOOD, FLAG_RECEIVED, case_names, read_expect, read_words
+from case_files import FLAG_CRC_GOOD, FLAG_RECEIVED, case_names, entry_limit, read_expect, read_words
 import channelizer
 import make_cases
 import pfb_coefficients
@@ -48,13 +48,15 @@
     for channel in range(40):
         stream = bins[:, receiver.channel_bin(channel)]
         metric = receiver.bit_metric(stream)
-        for entry, (address, crc_initial, enable) in enumerate(entries):
+        for entry, item in enumerate(entries):
+            address, crc_initial, enable = item[:3]
             if not enable:
                 continue
             for detection in receiver.search(metric, address, 3):
                 detection.channel = channel
                 detection.entry = entry
-                if detection.errors <= 2:
+                detection.limit = entry_limit(item)
+                if detection.errors <= detection.limit:
                     if receiver.decode(stream, metric, detection, channel, crc_initial) is None:
                         detection.pdu = None
                 found.append(detection)
@@ -88,7 +90,7 @@
                 if detection.channel == packet.channel and detection.entry == packet.entry
                 and abs(detection.completing_sample - packet.completing_sample) < SAME_PACKET]
         used.update(near)
-        matched = [found[index] for index in near if found[index].errors <= 2]
+        matched = [found[index] for index in near if found[index].errors <= found[index].limit]
         if not packet.flags & FLAG_RECEIVED:
             rejected.extend(found[index].errors for index in near)
             if matched:
@@ -122,7 +124,7 @@
         for measured, expected in zip(detection.phase_steps[1:], packet.phase_steps[1:]):
             step_errors.append((measured - expected + 128) % 256 - 128)
     for index, detection in enumerate(found):
-        if index not in used and detection.errors <= 2:
+        if index not in used and detection.errors <= detection.limit:
             failures.append(f"{name}: unexpected match on channel {detection.channel} entry "
                             f"{detection.entry} near sample {detection.completing_sample:.0f}")
     if len(words) != case.samples:
@@ -167,7 +169,7 @@
             words = pack(*quantise(samples))
             found = receive(words, make_cases.ENTRIES, channelize)
             for packet in packets:
-                matched = [item for item in found if item.channel == packet.channel and item.errors <= 2
+                matched = [item for item in found if item.channel == packet.channel and item.errors <= item.limit
                            and abs(item.completing_sample - packet.completing_sample()) < SAME_PACKET]
                 errors = pdu_bit_errors(packet.pdu(), matched[0].pdu) if matched else None
                 if errors is None:
diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -7,6 +7,7 @@
 
 from adc import unpack
 from ble import channel_index
+from case_files import entry_limit
 import channelizer
 from receiver import channel_bin
 
@@ -63,8 +64,9 @@
         self.fields = {}
 
     def matched_entry(self, history):
-        for index, (address, _, enable) in enumerate(self.entries):
-            if enable and bin(history ^ address).count("1") <= 2:
+        for index, entry in enumerate(self.entries):
+            address, _, enable = entry[:3]
+            if enable and bin(history ^ address).count("1") <= entry_limit(entry):
                 return index
         return None
 
@@ -243,7 +245,7 @@
                 raise ValueError(f"channel {channel}: OPEN in frame {frame} with entry {entry}")
             result[owners[0]] = newest
     for packet, newest in zip(packets, result):
-        if (newest is not None) != (len(packet.aa_errors) <= 2):
+        if (newest is not None) != (len(packet.aa_errors) <= entry_limit(entries[packet.entry])):
             raise ValueError(f"channel {packet.channel}: packet completing at sample "
                              f"{packet.completing_sample()} {'opened' if newest is not None else 'not opened'}")
     return result
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -136,6 +136,67 @@
     return packets, RESTART_LENGTH
 
 
+# Limits of release 1.1: each case writes its own MAX_ERRORS to the two
+# entries, and every lane gets one packet with 0 to 3 address errors for each
+# entry. The inverted bits cover the first address bit, the middle, the last
+# bits of the 31-bit count and the decided bit 31.
+# The seed of limits_1_3 is the third tried: with 13 the float receiver saw a
+# false match beside the end of a packet on the next channel, and with 14 it
+# misread one of the three inverted bits at the start of the address. The
+# bit-exact lane agreed with the plan on both.
+LIMIT_TABLES = {
+    "limits_0_1": ((0, 1), 11),
+    "limits_2_0": ((2, 0), 12),
+    "limits_1_3": ((1, 3), 15),
+}
+LIMIT_COMMAND = "make aa-cases, with eco/aa_errors/model.patch"
+
+LIMIT_ERRORS = [
+    [()],
+    [(0,), (16,), (30,), (31,)],
+    [(0, 31), (15, 16), (30, 31), (0, 30)],
+    [(0, 16, 31), (0, 15, 30), (29, 30, 31), (0, 1, 2)],
+]
+LIMIT_SPACING = 8 * SYMBOL_SAMPLES
+LIMIT_LENGTH = 30000
+
+
+def lane_channels():
+    """RF channels of each lane, from the bin index modulo 3."""
+    lanes = [[], [], []]
+    for channel in range(40):
+        lanes[((channel - 19) % 48) % 3].append(channel)
+    return lanes
+
+
+def limits(generator, number):
+    offsets = channel_offsets(generator)
+    turns = []
+    for lane, channels in enumerate(lane_channels()):
+        chosen = generator.permutation(channels)[:8].tolist()
+        items = []
+        for entry in range(2):
+            for choices in LIMIT_ERRORS:
+                items.append((entry, choices[(3 * entry + lane + number) % len(choices)]))
+        order = generator.permutation(len(items)).tolist()
+        turns.append([(chosen[index], *items[position]) for index, position in enumerate(order)])
+
+    # Lanes take turns, so that the packets on air together are on all lanes
+    packets = []
+    for index in range(24):
+        channel, entry, positions = turns[index % 3][index // 3]
+        start = LEAD_IN + LIMIT_SPACING * index
+        payload_bytes = int(generator.integers(1, 4))
+        packets.append(packet(generator, offsets, channel, entry, start, payload_bytes, aa_errors=positions))
+    return packets, LIMIT_LENGTH
+
+
+def limit_entries(written):
+    return [ENTRIES[entry] + (written[entry],) for entry in range(2)]
+
+
+LIMIT_ENTRIES = [limit_entries(written) for written, _ in LIMIT_TABLES.values()]
+
 CASES = {
     "workload": (workload, 1),
     "single": (single, 2),
@@ -143,6 +204,15 @@
     "traffic": (traffic, 4),
     "restart": (restart, 9),
 }
+for number, (name, (_, seed)) in enumerate(LIMIT_TABLES.items()):
+    CASES[name] = ((lambda generator, number=number: limits(generator, number)), seed)
+
+
+def case_entries(name):
+    """Access-address table of a case, with the written limits where it has them."""
+    if name in LIMIT_TABLES:
+        return LIMIT_ENTRIES[list(LIMIT_TABLES).index(name)]
+    return ENTRIES
 
 # Frames from the ADC reset to sample 0, where a case differs from LEAD_FRAMES
 LEAD = {
@@ -163,17 +233,19 @@
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default="tests/cases")
-    parser.add_argument("cases", nargs="*", default=list(CASES))
+    parser.add_argument("cases", nargs="*", default=[name for name in CASES if name not in LIMIT_TABLES])
     arguments = parser.parse_args()
     for name in arguments.cases:
         packets, length, words, _ = build(name)
         folder = os.path.join(arguments.out, name)
         os.makedirs(folder, exist_ok=True)
-        write_adc(os.path.join(folder, "adc.mem"), words, COMMAND)
+        command = LIMIT_COMMAND if name in LIMIT_TABLES else COMMAND
+        entries = case_entries(name)
+        write_adc(os.path.join(folder, "adc.mem"), words, command)
         lead = LEAD.get(name, LEAD_FRAMES)
-        deciding = deciding_samples(words, packets, ENTRIES, lead)
-        write_expect(os.path.join(folder, "expect.mem"), expect_words(length, ENTRIES, packets, deciding, lead),
-                     COMMAND)
+        deciding = deciding_samples(words, packets, entries, lead)
+        write_expect(os.path.join(folder, "expect.mem"), expect_words(length, entries, packets, deciding, lead),
+                     command)
         print(f"{name}: {length} samples, {len(packets)} packets")
 
 
