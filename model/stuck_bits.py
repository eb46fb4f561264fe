"""Which stored memory bits the functional patterns carry to a record, both ways.

Run from the repository root: python3 -m model.stuck_bits CASE [CASE ...]
"""

import argparse
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import framing, ranging, request
from .config import Config
from .make_cases import TARGET, read_config, read_hex
from .rbd_model import run_stream
from .tables import U32_MAX

PROFILE_BITS = 32
BUFFER_BITS = 48
LANES = int(re.search(r"parameter int LANES = (\d+)",
                      Path("rtl/rbd_top.sv").read_text()).group(1))

# One stored bit of one macro held at 0 or 1 on every write. A data-in pin stuck at a
# value does this, and so does a tied bit-mask pin stuck at 0 once BIST has left the
# array at zero. Profile address faults are modelled as a stuck bit of the address with
# the writes of each antenna in hypothesis order.
fault = None
ranging_count = 0


def force(values, bit, value):
    if value:
        return values | (1 << bit)
    return values & ~(1 << bit)


def faulty_slot_profiles(buffer_i, buffer_q, config, lanes):
    profiles = []
    for slot in range(ranging.SLOTS):
        kind, target, bit, value = fault
        memory = np.zeros(256, dtype=np.int64)
        place = np.arange(ranging.LENGTH, dtype=np.int64)
        if kind == "profile_address" and target == slot:
            place = force(place, bit, value)
        for antenna in range(ranging.ANTENNAS):
            c_re, c_im = ranging.run_pass(buffer_i, buffer_q, config.roots[slot], antenna, lanes)
            energy = ranging.power(c_re, c_im, config.scale)
            for hypothesis in range(ranging.LENGTH):
                word = int(energy[hypothesis])
                if antenna:
                    word = min(int(memory[place[hypothesis]]) + word, U32_MAX)
                if kind == "profile" and target == slot:
                    word = force(word, bit, value)
                memory[place[hypothesis]] = word
        profiles.append(memory[place].copy())
    return profiles


def stored_tones(tone_i, tone_q, macro, bit, value):
    """Tone columns of the two antennas that one 48-bit word holds, I above Q."""
    tone_i = np.array(tone_i, dtype=np.int64)
    tone_q = np.array(tone_q, dtype=np.int64)
    antenna = 2 * macro + bit // 24
    within = bit % 24
    column = tone_i if within >= 12 else tone_q
    raw = column[..., antenna] & 0xFFF
    raw = force(raw, within % 12, value)
    column[..., antenna] = np.where(raw & 0x800, raw - 4096, raw)
    return tone_i, tone_q


original_code_tones = ranging.code_tones
original_run_ranging = ranging.run_ranging
original_decode = request.decode


# The ranging opportunities of a case fill set A and set B in turn, as they do when each
# one arrives while the one before it is processed.
def faulty_code_tones(buffer_i, buffer_q, antenna):
    kind, target, bit, value = fault
    if kind == "ranging" and ranging_count % 2 == target[0] and antenna // 2 == target[1]:
        macro = target[1]
        tone_i, tone_q = original_code_tones(buffer_i, buffer_q, antenna)
        pair_i = np.zeros((len(tone_i), 4), dtype=np.int64)
        pair_q = np.zeros((len(tone_q), 4), dtype=np.int64)
        pair_i[:, antenna] = tone_i
        pair_q[:, antenna] = tone_q
        pair_i, pair_q = stored_tones(pair_i, pair_q, macro, bit, value)
        return pair_i[:, antenna], pair_q[:, antenna]
    return original_code_tones(buffer_i, buffer_q, antenna)


original_cancel_group = ranging.cancel_group


# A bit-mask pin of a ranging buffer stuck at 1 lets the write-back of one antenna also
# write that bit of the other antenna in the word, since the sequencer drives the same
# tone on both halves. Stuck at 0 the bit is never written, which is the data bit held at
# the March's 0.
def faulty_cancel_group(buffer_i, buffer_q, root, entries, antenna, *args, **kwargs):
    amplitudes = original_cancel_group(buffer_i, buffer_q, root, entries, antenna, *args, **kwargs)
    kind, target, bit, value = fault
    other = antenna ^ 1
    if (kind == "ranging_mask" and ranging_count % 2 == target[0] and antenna // 2 == target[1]
            and 2 * target[1] + bit // 24 == other):
        rows = slice(ranging.ZC_OFFSET, ranging.ZC_OFFSET + ranging.LENGTH)
        within = bit % 24
        column = buffer_i if within >= 12 else buffer_q
        written = column[rows, antenna] & 0xFFF
        kept = column[rows, other] & 0xFFF
        mask = 1 << (within % 12)
        raw = (kept & ~mask) | (written & mask)
        column[rows, other] = np.where(raw & 0x800, raw - 4096, raw)
    return amplitudes


def counted_run_ranging(*args, **kwargs):
    global ranging_count
    output = original_run_ranging(*args, **kwargs)
    ranging_count += 1
    return output


def faulty_decode(tone_i, tone_q, br_scale, br_factor):
    kind, macro, bit, value = fault
    if kind == "request":
        tone_i = np.asarray(tone_i, dtype=np.int64).reshape(request.BEATS, 4)
        tone_q = np.asarray(tone_q, dtype=np.int64).reshape(request.BEATS, 4)
        tone_i, tone_q = stored_tones(tone_i, tone_q, macro, bit, value)
    return original_decode(tone_i, tone_q, br_scale, br_factor)


def case_items(name):
    """Configuration and items of a case, rebuilt from its files."""
    config = read_config(TARGET / f"{name}.regs.hex", Config())
    second = TARGET / f"{name}_2.regs.hex"
    items = []
    openings = 0
    for word in read_hex(TARGET / f"{name}.beats.hex"):
        beat = framing.Beat(bool(word >> 106 & 1), bool(word >> 105 & 1), word >> 104 & 1,
                            word >> 96 & 0xFF, word & ((1 << 96) - 1))
        openings += beat.first
        if beat.first and openings == 2 and second.exists():
            items.append(read_config(second, config))
        items.append(beat)
    return config, items


def run_case(name, with_fault):
    global fault, ranging_count
    fault = with_fault
    ranging_count = 0
    config, items = case_items(name)
    output, _ = run_stream(items, config, LANES)
    return output


def install():
    ranging.slot_profiles = faulty_slot_profiles
    ranging.code_tones = faulty_code_tones
    ranging.cancel_group = faulty_cancel_group
    ranging.run_ranging = counted_run_ranging
    request.decode = faulty_decode
    from . import rbd_model
    rbd_model.run_ranging = counted_run_ranging


def fault_list():
    faults = []
    for slot in range(4):
        for bit in range(PROFILE_BITS):
            for value in (0, 1):
                faults.append(("profile", slot, bit, value))
        for bit in range(8):
            for value in (0, 1):
                faults.append(("profile_address", slot, bit, value))
    for set_index in range(2):
        for macro in range(2):
            for bit in range(BUFFER_BITS):
                for value in (0, 1):
                    faults.append(("ranging", (set_index, macro), bit, value))
            for bit in range(BUFFER_BITS):
                faults.append(("ranging_mask", (set_index, macro), bit, 1))
    for macro in range(2):
        for bit in range(BUFFER_BITS):
            for value in (0, 1):
                faults.append(("request", macro, bit, value))
    return faults


def fault_name(item):
    kind, target, bit, value = item
    if kind == "ranging":
        set_index, macro = target
        macro_name = f"u_rng_buf_{'ab'[set_index]}{('01', '23')[macro]}"
        return f"{macro_name} stored bit {bit} held at {value}"
    if kind == "ranging_mask":
        set_index, macro = target
        return f"u_rng_buf_{'ab'[set_index]}{('01', '23')[macro]} A_BM[{bit}] stuck at 1"
    if kind == "request":
        return f"{('u_br_buf01', 'u_br_buf23')[target]} stored bit {bit} held at {value}"
    if kind == "profile":
        return f"u_profile{target} stored bit {bit} held at {value}"
    return f"u_profile{target} A_ADDR[{bit}] stuck at {value}"


def uses(kind, name):
    _, items = case_items(name)
    kinds = {item.kind for item in items if isinstance(item, framing.Beat) and item.first}
    if kind == "request":
        return framing.KIND_REQUEST in kinds
    return framing.KIND_RANGING in kinds


def grade(task):
    item, cases, good = task
    install()
    for name in cases:
        if not uses(item[0], name):
            continue
        if run_case(name, item) != good[name]:
            return item, name
    return item, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--kinds", default="profile,profile_address,ranging,ranging_mask,request")
    options = parser.parse_args()
    for name in options.cases:
        if not (TARGET / f"{name}.beats.hex").exists():
            print(f"FAIL  no case {name} in {TARGET}")
            return 1

    # the fault-free model must give each case's records at the design's lane count
    install()
    good = {name: run_case(name, ("none", None, 0, 0)) for name in options.cases}
    for name in options.cases:
        path = TARGET / f"{name}.lanes{LANES}.records.hex"
        if not path.exists():
            path = TARGET / f"{name}.records.hex"
        if good[name] != read_hex(path):
            print(f"FAIL  {name}: the fault-free model does not give {path.name}")
            return 1
    kinds = options.kinds.split(",")
    unknown = set(kinds) - {item[0] for item in fault_list()}
    if unknown:
        print(f"FAIL  no fault kind {', '.join(sorted(unknown))}")
        return 1
    faults = [item for item in fault_list() if item[0] in kinds]
    with ProcessPoolExecutor(options.jobs) as pool:
        results = list(pool.map(grade, [(item, options.cases, good) for item in faults],
                                chunksize=4))

    missed = [item for item, name in results if name is None]
    for kind in kinds:
        total = sum(1 for item in faults if item[0] == kind)
        caught = sum(1 for item, name in results if item[0] == kind and name is not None)
        print(f"{kind}: {caught} of {total} change a record")
    for item in missed:
        print(f"MISS  {fault_name(item)}")
    print("STUCK BITS FAIL" if missed else "STUCK BITS PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
