"""Bit-exact model of a demod_lane slot, for the bin sets on which it opens packets.

Fields and widths follow the lane's context. After a match the packet states
are followed only as far as the symbol timing and the return to search need.
"""
import numpy as np

from adc import unpack
from ble import channel_index
from case_files import entry_limit
import channelizer
from receiver import channel_bin

SEARCH, PDU, CRC, TONE = range(4)

SIGNAL_LIMIT = 640
TRANSITION_MIN = 160
LOCK_TRANSITIONS = 3
LOCK_SYMBOLS = 44
LOCK_ENERGY = 80
LOCK_PAIR = 96
LOCK_HEARD = 4
MATCH_HEARD = 32
SETTLE_PAIR = 256
STEP_CHANGE = 60
STEP_REACH = 720
LOCK_TOTAL = 256
LOCK_CONTRAST = 24
ALIGN_SYMBOL = 8
ALIGN_MARGIN = 4
OFFSET_LIMIT = 640
SEARCH_MARGIN = 2
PACKET_MARGIN = 24
CRC_POLYNOMIAL = 0x00065B

# Arctangent of 2^-n in 1/4096 turn
ARCTANGENT = [512, 302, 160, 81, 41, 20, 10, 5]


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ones_magnitude(value, bits):
    """Magnitude with the ones' complement for negative values, as the lane takes it."""
    return (-value - 1) & ((1 << bits) - 1) if value < 0 else value


def angle(i_value, q_value):
    """Phase of a bin in 1/1024 turn, from the folded vectoring CORDIC."""
    if i_value < 0:
        x, y, z = -i_value - 1, -q_value - 1, 2048
    else:
        x, y, z = i_value, q_value, 0
    for step, arctangent in enumerate(ARCTANGENT):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 14), wrap(y - (x >> step), 14), z + arctangent
        else:
            x, y, z = wrap(x - (y >> step), 14), wrap(y + (x >> step), 14), z - arctangent
    return (z & 0xFFF) >> 2


class Slot:
    def __init__(self, channel, entries):
        self.channel = channel
        self.entries = entries
        self.state = SEARCH
        self.phase = 0
        self.angle = 0
        self.offset = 0
        self.energy = [0, 0, 0, 0]
        self.history = 0
        self.whitening = 0
        self.crc = 0
        self.symbol_sum = 0
        self.settled = 0
        self.fields = {}

    def matched_entry(self, history):
        for index, entry in enumerate(self.entries):
            address, _, enable = entry[:3]
            if enable and bin(history ^ address).count("1") <= entry_limit(entry):
                return index
        return None

    def visit(self, i_value, q_value):
        """One bin. Returns the entry of an OPEN in this visit, else None."""
        phase_angle = angle(i_value, q_value)
        frequency = wrap(phase_angle - self.angle - (self.offset >> 4), 10)
        total = wrap(self.symbol_sum + frequency, 11)
        phase = self.phase
        state = self.state

        # Search fields of the CRC field, taken as zero on the first visit
        # after a packet, which bit 6 of the whitening field marks. In search
        # the whitening field's low bits count the decisions in a row made on
        # symbols that were a signal for their amplitude, up to MATCH_HEARD.
        search = state == SEARCH
        fresh = search and self.whitening & 0x40 != 0
        heard = 0 if not search or fresh else self.whitening & 0x3F
        search_bits = 0 if not search or fresh else self.crc >> 11
        count = search_bits & 7
        lock = (search_bits >> 3) & 0x3F
        judged = lock != 0 and count & 1 != 0
        votes = (search_bits >> 9) & 3
        quiet_bins = (search_bits >> 11) & 1
        quiet_before = (search_bits >> 12) & 1

        # Timing moves from the energies before this sample. Search keeps the
        # largest energy at phase 0 or 1 by comparing opposite phases, and once
        # locked it moves only to bring the largest energy from phase 1 to 0,
        # or to make the move that the search had pending at the lock.
        # Search moves at phase 0 only on the votes of phases 2 and 3.
        energy = self.energy
        centre_read = phase == 0 and state != TONE and lock == 0
        later_lead = energy[2] > energy[0] + SEARCH_MARGIN
        earlier_lead = energy[3] > energy[1] + SEARCH_MARGIN
        if search and lock != 0:
            later = phase == 0 and votes & 1 != 0
            earlier = phase == 0 and votes & 2 != 0
        elif search:
            later = centre_read and later_lead and votes & 1 != 0
            earlier = centre_read and not later and earlier_lead and votes & 2 != 0
        else:
            # A packet decides on phases 3 to 2, whose centre lies between
            # phases 0 and 1, so it weighs the two later phases against the
            # two earlier ones
            late = energy[1] + energy[2] - energy[0] - energy[3]
            later = centre_read and late > PACKET_MARGIN
            earlier = centre_read and late < -PACKET_MARGIN

        # A bin within one LSB of zero in the IQ pair's scale carries no phase
        weak = search and -6 <= i_value <= 5 and -6 <= q_value <= 5
        magnitude = ones_magnitude(frequency, 10) & 0x1FF
        clipped = 0 if weak else 127 if magnitude >= 128 else magnitude
        updated = list(self.energy)
        now = updated[phase]
        shift = 2 if search else 3
        updated[phase] = (now - (now >> shift) + (clipped >> shift)) & 0x7F

        strobe = phase == 2
        centre = phase == 0
        decided = 0 if total < 0 else 1
        data_bit = decided ^ (self.whitening & 1)

        # Offset step and preamble lock of the search. From ALIGN_SYMBOL on,
        # the lock judges its align once, at the first decision that ends
        # three alternating ones, on the comparison read at phase 1.
        step = 0
        quiet = False
        aligning = False
        lock_move = 0
        newest = (self.history >> 31) & 1
        alternating = decided != newest and newest != (self.history >> 30) & 1
        if strobe and search:
            previous = wrap(self.crc, 11)
            noise = self.energy[0] >> 5 == 3
            pair = wrap(total + previous, 12)
            # A symbol with a weak bin, or after one, is not a signal
            quiet = weak or quiet_bins or quiet_before
            heard = 0 if quiet else min(heard + 1, MATCH_HEARD)
            signal = (not quiet and ones_magnitude(total, 11) <= SIGNAL_LIMIT
                      and ones_magnitude(previous, 11) <= SIGNAL_LIMIT)
            transition = signal and abs(total - previous) >= TRANSITION_MIN
            settled = 0
            if lock != 0:
                count = 0
                if lock < LOCK_SYMBOLS and signal and not noise:
                    lock += 1
                    judging = lock >= ALIGN_SYMBOL and not judged and alternating
                    aligning = judging and votes & 2 != 0
                    count = int(judged or judging)
                else:
                    lock = 0
                    step = -self.offset
            else:
                # The pair moves the estimate where it measures a carrier
                # within STEP_REACH and its totals differ by STEP_CHANGE or
                # more. Totals that differ by less measure the carrier only on
                # the alternating preamble seen half a symbol off, and equal
                # bits seen on time give the same: such a pair moves it for a
                # second decision in a row or right after a transition, and
                # only while the energies hold a timing move pending, which
                # they do while the timing is off. A lone small change ahead
                # of any transition, such as a ramp that holds the first bit,
                # leaves it alone.
                small_before = count >> 2
                count &= 3
                small = abs(total - previous) < STEP_CHANGE
                reach = abs(self.offset + 2 * pair) <= STEP_REACH
                pending = later_lead or earlier_lead
                # Once a transition's pair was within LOCK_PAIR, the
                # estimate is settled, and a change under TRANSITION_MIN,
                # which equal bits also give, no longer steps it
                settled = 0 if fresh else self.settled
                if noise or not signal:
                    step = -self.offset
                    settled = 0
                elif reach and ((not small and (transition or not settled))
                                or (small and pending and (small_before or count != 0))):
                    step = pair
                # A transition whose pair is beyond SETTLE_PAIR starts the
                # count again, so that a lock needs the estimate settled over
                # two decisions. One whose pair is within LOCK_PAIR counts
                # two once LOCK_HEARD decisions in a row were a signal, so
                # that two such transitions in a row lock, as an address
                # may hold no three in a row after the preamble.
                if transition and abs(pair) <= LOCK_PAIR and heard >= LOCK_HEARD:
                    count = 2 if count < 2 and not settled else 3
                    settled = 1
                elif transition:
                    count = min(count + 1, 3) if abs(pair) <= SETTLE_PAIR else 1
                else:
                    count = 0
                # Where the search has a move pending for the next phase 0,
                # the lock judges the energies as that move rotates them and
                # makes the move itself, since the third transition is often
                # the preamble's last one
                if later_lead:
                    moved_energy = energy[1:] + energy[:1]
                elif earlier_lead:
                    moved_energy = energy[3:] + energy[:3]
                else:
                    moved_energy = energy
                centred = (moved_energy[0] < LOCK_ENERGY
                           and moved_energy[2] <= moved_energy[0] + SEARCH_MARGIN
                           and moved_energy[3] <= moved_energy[1] + SEARCH_MARGIN
                           and moved_energy[0] + moved_energy[1]
                           >= moved_energy[2] + moved_energy[3] + LOCK_CONTRAST
                           and ones_magnitude(total, 11) <= LOCK_TOTAL
                           and ones_magnitude(previous, 11) <= LOCK_TOTAL)
                if count >= LOCK_TRANSITIONS and centred and abs(pair) <= LOCK_PAIR:
                    lock = 1
                    count = 0
                    settled = 0
                    lock_move = 1 if later_lead else 2 if earlier_lead else 0
                elif signal and small:
                    count |= 4
            self.whitening = heard
            self.crc = (self.crc & 0x7FF) | (count << 11) | (lock << 14)
            self.settled = settled

        # Votes for the next phase 0, cleared there. The later vote is cast at
        # phase 2 and the earlier one at phase 3, where the compared energies
        # differ in age the other way from phase 0. The lock's own strobe keeps
        # the search's pending move in the votes, and while locked, phase 1
        # keeps the align's comparison in the earlier vote. The symbol's weak
        # bins are gathered from phase 3 on, and the strobe keeps the result
        # for the next symbol.
        if search:
            if phase == 2 and lock != 0:
                votes = int(aligning) | lock_move
            elif phase == 1 and lock != 0:
                votes = int(energy[1] > energy[0] + ALIGN_MARGIN) << 1
            elif phase == 2:
                votes = int(later_lead)
            elif phase == 3 and lock == 0:
                votes |= int(earlier_lead) << 1
            elif phase == 0:
                votes = 0
            if phase == 2:
                quiet_before = int(weak or quiet_bins)
            elif phase == 3:
                quiet_bins = int(weak)
            else:
                quiet_bins |= int(weak)
            if phase == 2 or not fresh:
                self.crc = (self.crc & 0xFFFFF) | (votes << 20) | (quiet_bins << 22) | (quiet_before << 23)

        # Timing, energy and the symbol sum
        self.angle = phase_angle
        if state != TONE:
            if later:
                updated = [updated[1], updated[2], updated[3], updated[0]]
            elif earlier:
                updated = [updated[3], updated[0], updated[1], updated[2]]
            self.energy = updated
        self.phase = 0 if later else 2 if earlier else (phase + 1) % 4
        self.symbol_sum = frequency if phase == 3 else total

        if state == SEARCH:
            return self.search(strobe, decided, total, step, quiet)
        self.packet(strobe, centre, data_bit)
        return None

    def search(self, strobe, decided, total, step, quiet):
        offset = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, self.offset + step))
        # The total is kept as the new estimate would have made it, so that
        # the next pair measures one estimate
        moved = 4 * ((offset >> 4) - (self.offset >> 4))
        self.offset = offset
        if not strobe:
            return None
        history = (decided << 31) | (self.history >> 1)
        self.history = history
        # A symbol that is not a signal for want of amplitude keeps -1024,
        # beyond SIGNAL_LIMIT, so that the pair it begins is no signal either
        kept = -1024 if quiet else wrap(total - moved, 11)
        self.crc = (self.crc & ~0x7FF) | (kept & 0x7FF)
        entry = self.matched_entry(history)
        # A match opens only while locked, and only when every decision of
        # the history was made on a symbol that was a signal
        if entry is None or (self.crc >> 14) & 0x3F == 0 or self.whitening != MATCH_HEARD:
            return None
        self.state = PDU
        self.settled = 0
        self.whitening = 0x40 | channel_index(self.channel)
        self.crc = self.entries[entry][1]
        self.history = 0
        self.fields = {"shift": 0, "bits": 0, "header": 0, "count": 0, "tone": 0, "tone_time": 0}
        return entry

    def advance_crc(self, data_bit):
        feedback = ((self.crc >> 23) & 1) ^ data_bit
        self.crc = ((self.crc << 1) & 0xFFFFFF) ^ (CRC_POLYNOMIAL if feedback else 0)
        white = self.whitening
        self.whitening = ((white & 1) << 6) | (((white >> 4) & 7) << 3) \
            | ((((white >> 3) ^ white) & 1) << 2) | ((white >> 1) & 3)

    def packet(self, strobe, centre, data_bit):
        fields = self.fields
        if self.state == PDU and strobe:
            self.advance_crc(data_bit)
            fields["shift"] = (data_bit << 7) | (fields["shift"] >> 1)
            done = fields["bits"] == 7
            fields["bits"] = (fields["bits"] + 1) & 7
            if done:
                self.header_byte(fields["shift"])
        elif self.state == CRC and strobe:
            self.advance_crc(data_bit)
            done = fields["count"] == 23
            fields["count"] += 1
            if done:
                if fields["tone"]:
                    self.state = TONE
                    fields["count"] = 0
                else:
                    self.close()
        elif self.state == TONE and centre:
            if fields["count"] >= 8 * fields["tone_time"]:
                self.close()
            else:
                fields["count"] += 1

    def header_byte(self, value):
        fields = self.fields
        if fields["header"] == 0:
            # Bit 5 is CP only on the data channels
            fields["tone"] = (value >> 5) & 1 if channel_index(self.channel) < 37 else 0
            fields["header"] = 1
        elif fields["header"] == 1:
            fields["count"] = value
            if fields["tone"]:
                fields["header"] = 2
            elif value == 0:
                self.state = CRC
            else:
                fields["header"] = 3
        elif fields["header"] == 2:
            fields["tone_time"] = value & 0x1F
            if fields["count"] == 0:
                self.state = CRC
            else:
                fields["header"] = 3
        else:
            fields["count"] -= 1
            if fields["count"] == 0:
                self.state = CRC
        if self.state == CRC:
            fields["count"] = 0

    def close(self):
        self.state = SEARCH
        self.whitening = 0x40
        self.history = 0
        self.fields = {}


def opens(bins, channel, entries):
    """Frames of a channel's bin stream in which the slot opens a packet, with the entry."""
    slot = Slot(channel, entries)
    found = []
    for frame, value in enumerate(bins):
        entry = slot.visit(int(value.real), int(value.imag))
        if entry is not None:
            found.append((frame, entry))
    return found


# A packet's OPEN lies within two bin samples of this distance after its
# completing sample
OPEN_DISTANCE = 112
OPEN_WINDOW = 48


def deciding_samples(words, packets, entries, lead_frames, strict=True):
    """Newest sample of the deciding bin set of every packet, or None.

    The stream is taken to start lead_frames frames after an ADC reset, with
    zeros before it, so that frame k of the case is frame lead_frames + k of
    the lanes. Samples are counted from the case's sample 0. A packet that
    must be received and has no OPEN, and an OPEN that belongs to no packet,
    raise an error. With strict False they are counted instead, and the
    result is returned with the number of packets missed and of stray OPENs.
    """
    real, imag = unpack(words)
    lead = np.zeros(lead_frames * channelizer.HOP)
    bins = channelizer.channelize(np.concatenate([lead, real]) + 1j * np.concatenate([lead, imag]))
    result = [None] * len(packets)
    stray = 0
    for channel in sorted(set(packet.channel for packet in packets)):
        for frame, entry in opens(bins[:, channel_bin(channel)], channel, entries):
            newest = (frame - lead_frames) * channelizer.HOP + channelizer.HOP - 1
            owners = [index for index, packet in enumerate(packets) if packet.channel == channel
                      and abs(newest - packet.completing_sample() - OPEN_DISTANCE) <= OPEN_WINDOW]
            if len(owners) == 1 and result[owners[0]] is None and packets[owners[0]].entry == entry:
                result[owners[0]] = newest
                continue
            if strict and len(owners) == 1 and result[owners[0]] is None:
                raise ValueError(f"channel {channel}: OPEN in frame {frame} with entry {entry}")
            if strict:
                raise ValueError(f"channel {channel}: OPEN in frame {frame} belongs to no single packet")
            stray += 1
    missed = 0
    for packet, newest in zip(packets, result):
        if (newest is not None) != (len(packet.aa_errors) <= entry_limit(entries[packet.entry])):
            if strict:
                raise ValueError(f"channel {packet.channel}: packet completing at sample "
                                 f"{packet.completing_sample()} {'opened' if newest is not None else 'not opened'}")
            missed += 1
    if strict:
        return result
    return result, missed, stray
