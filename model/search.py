"""Preamble search slots and the pairing arithmetic."""

from .arith import wrap24

IDLE = 0
RUN = 1
CANDIDATE = 2


class Slot:
    def __init__(self):
        self.valid = False
        self.state = IDLE
        self.count = 0
        self.bin = 0
        self.power = 0

    def clear(self):
        self.valid = False

    def word(self):
        """Row word as stored in burst state."""
        return ((self.state << 62) | ((self.count & 15) << 58) | ((self.bin & 511) << 49)
                | ((self.power & 0xFFFFFFFF) << 17))


def bins_match(first, second, n_points):
    distance = (first - second) % n_points
    return distance <= 1 or distance == n_points - 1


def first_match(slot, peak, n_points):
    for index in range(3):
        if peak.above[index] and bins_match(peak.bins[index], slot.bin, n_points):
            return index
    return None


def start_run(slot, peak, run_min):
    if peak.above[0]:
        slot.state = RUN
        slot.count = 1
        slot.bin = peak.bins[0]
        slot.power = 0
        if slot.count >= run_min:
            slot.state = CANDIDATE
            slot.count = 0
            slot.power = peak.powers[0]
    else:
        slot.state = IDLE
        slot.count = 0
        slot.bin = 0
        slot.power = 0


def up_job(slot, peak, n_points, run_min):
    """Updates the slot with the result of an up-chirp job."""
    if not slot.valid:
        slot.state = IDLE
    slot.valid = True

    if slot.state == IDLE:
        start_run(slot, peak, run_min)
        return

    match = first_match(slot, peak, n_points)
    if slot.state == RUN:
        if match is None:
            start_run(slot, peak, run_min)
            return
        slot.count += 1
        slot.bin = peak.bins[match]
        if slot.count >= run_min:
            slot.state = CANDIDATE
            slot.count = 0
            slot.power = peak.powers[match]
        return

    # Candidate
    if match is not None:
        slot.bin = peak.bins[match]
        slot.power = peak.powers[match]
        slot.count = 0
    else:
        slot.power = 0
        slot.count += 1
        if slot.count >= 4:
            slot.state = IDLE
            slot.count = 0
            slot.bin = 0


def pair(k_u, k_d, window, sf, down_rounded_down=False, up_matched=False):
    """Timing and frequency from an up bin and a down bin. Returns (start, nu2, delta, T_d).

    down_rounded_down says that the down peak's right neighbour is the larger, so k_d lies below the peak.
    up_matched says that the same window's up job continued the slot's run (pu is not 0), so the window holds a
    part of the last up-chirp."""
    n_points = 1 << sf
    total = (k_u + k_d) % n_points
    nu2 = total - n_points if total > n_points // 2 else total
    # With t odd, delta rounds down when the up peak was the one rounded up
    rounding = -1 if (nu2 & 1) and down_rounded_down else 1
    delta = ((2 * k_u - nu2 + rounding) >> 1) % n_points
    if starts_in_up_chirp(delta, up_matched, n_points):
        down_start = wrap24(window - delta + n_points)
    else:
        down_start = wrap24(window - delta)
    start = wrap24(down_start + 2 * n_points)
    return start, nu2, delta, down_start


def starts_in_up_chirp(delta, up_matched, n_points):
    """The window starts in the last up-chirp when its own up job continued the run and delta is at least N/4,
    or when delta is at least 9N/16 (specification, Preamble search)."""
    return delta >= 9 * n_points // 16 or (up_matched and delta >= n_points // 4)


def down_job(slot, peak, window, sf):
    """Returns (start, nu2) when the preamble is found, else None."""
    if not slot.valid or slot.state != CANDIDATE:
        return None
    if not peak.above[0] or peak.powers[0] <= slot.power:
        return None
    start, nu2, _, _ = pair(slot.bin, peak.bins[0], window, sf, peak.right[0] > peak.left[0], slot.power != 0)
    slot.state = IDLE
    slot.count = 0
    slot.bin = 0
    slot.power = 0
    return start, nu2
