import argparse
import os
import sys
import time
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

import fec_model as model
import ldpc_code as code

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_SEED = 2026
# CONTROL 28 is clamped to the maximum. The weights w(1..8) = 0, 10, 0, 9, 0, 0, 0, 0 reach all
# three threshold classes of the vote, with 9 and 10 on either side of the upper boundary, and
# iteration 2 meets the bits that iteration 1 flipped.
LIMIT_SETTINGS = (0x1c, 0x000090a0, 0x11111111, 0x00000011)
SET_NUMBERS = {"workload": 1, "short": 2, "limit": 3, "noise": 4}

# A received word whose syndrome fills these block rows makes whole columns flip together. With
# two columns per cycle a step's flips land after the next step's reads, so the odd columns of
# consecutive steps, which share three block rows, vote on the same syndrome and flip together.
# Under the limit settings this word flips 16 to 18 columns in each of iterations 1 to 5, so the
# flip sum passes 4,096 and 8,192. With one column per cycle none of the 65,536 whole-row
# syndromes flips more than 1,664 bits under these settings, so only the two-column set carries it.
WHOLE_ROWS = (0, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15)

# CONTROL 0 is taken as one iteration, and at channel weight 15 a bit whose decision equals the
# received bit never flips, so the residual weight is that of the received word's syndrome
NOISE_SETTINGS = (0x00, 0x0000000f, 0x00000000, 0x00000000)
NOISE_CODEWORDS = 3

# The drop runs send the limit codeword and the slowest converging one in turn with the lane
# at 4.8 ns. Their two decodes must outlast two lane slots, so that the engine falls behind.
DROP_LANE_NS = 4.8
CORE_NS = 1.176


def decode_cycles(iterations, cols):
    if cols == 1:
        return 277 + 256 * iterations
    return 150 + 128 * iterations


# Codewords of the workload with four errors in BCH word 0 or 1 that give D = S1^3 + S3 = 0 and
# S5 != S1^5. A decoder that takes a single error whenever D = 0 inverts bit 11,218 of that word,
# which is no error.
D_ZERO_NAMES = ("bch D=0 word 0 fails", "bch D=0 word 1 fails")

# Codewords of the workload whose BCH words carry three errors each, placed so that every bit
# position of a payload word is corrected nine times, with all three locator terms in use. Each
# of their 192 locators is also evaluated at 15,296 positions that are not roots.
BCH_SPREAD_CODEWORDS = 96


class Library:
    def __init__(self, decoder, settings):
        self.decoder = decoder
        self.settings = settings
        self.entries = []

    def add(self, name, received, errors, information=None):
        payload, figures, record = self.decoder.decode(received, self.settings)
        entry = {
            "name": name,
            "received": np.asarray(received, dtype=np.uint8).reshape(-1),
            "errors": errors,
            "payload": payload,
            "figures": figures,
            "record": record,
            "recovered": None if information is None else bool(np.array_equal(payload, information)),
        }
        self.entries.append(entry)
        return entry

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lane = []
        payload = []
        records = []
        for entry in self.entries:
            lane.extend("%016x" % w for w in model.bits_to_words(entry["received"], model.LANE_WORDS))
            payload.extend("%016x" % w for w in model.bits_to_words(entry["payload"], model.PAYLOAD_WORDS))
            records.append("%032x" % entry["record"])
        (folder / "count.hex").write_text("%08x\n" % len(self.entries))
        (folder / "lane.hex").write_text("\n".join(lane) + "\n")
        (folder / "payload.hex").write_text("\n".join(payload) + "\n")
        (folder / "record.hex").write_text("\n".join(records) + "\n")
        (folder / "settings.hex").write_text("".join("%08x\n" % value for value in self.settings))

    def summary(self, title):
        print("%s (settings %s)" % (title, " ".join("%08x" % v for v in self.settings)))
        print("  #  case                 errors iter conv  flips corr resid bch0 bch1 bin")
        for number, entry in enumerate(self.entries):
            f = entry["figures"]
            recovered = {None: "", True: " payload = sent", False: " payload != sent"}[entry["recovered"]]
            print("  %-2d %-20s %6s %4d %4s %6d %4d %5d %4s %4s %3d%s" % (
                number, entry["name"], entry["errors"], f["iterations"], "yes" if f["converged"] else "no",
                f["flips"], f["corrections"], f["residual"],
                "%d%s" % (f["bch0_count"], "F" if f["bch0_fail"] else ""),
                "%d%s" % (f["bch1_count"], "F" if f["bch1_fail"] else ""), f["bin"], recovered))


class Source:
    """Codewords and error patterns, each from its own seeded generator."""

    def __init__(self, decoder, seed, set_number):
        self.decoder = decoder
        self.seed = seed
        self.set_number = set_number
        self.count = 0

    def generator(self, *extra):
        return np.random.default_rng([self.seed, self.set_number, self.count] + list(extra))

    def information(self):
        """BCH-encoded information (30,592 bits) of the next codeword."""
        self.count += 1
        data = self.generator().integers(0, 2, size=2 * model.BCH_DATA, dtype=np.uint8)
        bch = self.decoder.bch
        return np.concatenate([bch.encode(data[:model.BCH_DATA]), bch.encode(data[model.BCH_DATA:])])

    def channel(self, information, errors, *extra):
        codeword = self.decoder.ldpc.encode(information).reshape(-1)
        received = codeword.copy()
        positions = self.generator(errors, *extra).choice(code.BITS, size=errors, replace=False)
        received[positions] ^= 1
        return received


def noisy(library, source, name, errors):
    information = source.information()
    return library.add(name, source.channel(information, errors), errors, information)


def heavy(library, source, limit_settings):
    """The most channel errors, from 150 down in steps of 5, that still converge within the limit."""
    information = source.information()
    for errors in range(150, 0, -5):
        received = source.channel(information, errors)
        decisions, figures = source.decoder.decode_ldpc(received, limit_settings)
        codeword = source.decoder.ldpc.encode(information).reshape(-1)
        if figures["converged"] and np.array_equal(decisions.reshape(-1), codeword):
            return library.add("heavy converging", received, errors, information)
    raise RuntimeError("no heavy codeword converges")


def unconverged(library, source, limit_settings):
    information = source.information()
    for errors in range(200, 400, 10):
        received = source.channel(information, errors)
        _, figures = source.decoder.decode_ldpc(received, limit_settings)
        if not figures["converged"]:
            return library.add("limit, unconverged", received, errors, information)
    raise RuntimeError("no codeword runs to the limit")


def bch_errors(library, source, errors_word0, errors_word1, channel_errors, want_fail):
    """Errors injected into the BCH words before LDPC encoding, plus light channel noise."""
    information = source.information()
    for attempt in range(100):
        generator = source.generator(attempt, 99)
        corrupted = information.copy()
        for w, count in ((0, errors_word0), (1, errors_word1)):
            positions = generator.choice(model.BCH_LENGTH, size=count, replace=False)
            corrupted[w * model.BCH_LENGTH + positions] ^= 1
        # A failing word is drawn with a root inside the word, which a decoder that corrected
        # failed words would invert
        if want_fail:
            word = corrupted[:model.BCH_LENGTH]
            if not (source.decoder.bch.decode(word)[2] and source.decoder.bch.roots_found(word) > 0):
                continue
        received = source.channel(corrupted, channel_errors)
        name = "bch %d+%d injected" % (errors_word0, errors_word1)
        return library.add(name, received, "%d+%d+%d" % (channel_errors, errors_word0, errors_word1),
                           information)
    raise RuntimeError("no %d-error pattern makes BCH word 0 fail" % errors_word0)


def bch_placed(library, source, name, positions, channel_errors, fail_words=()):
    """Errors injected at the given BCH word positions (word, bit) before LDPC encoding.

    A word named in fail_words gets its errors at random positions, redrawn until the model's
    BCH decoder reports that word as failed with a root inside the word.
    """
    information = source.information()
    for attempt in range(100):
        generator = source.generator(attempt, 98)
        corrupted = information.copy()
        for w, n in positions:
            corrupted[w * model.BCH_LENGTH + n] ^= 1
        for w in fail_words:
            extra = generator.choice(model.BCH_LENGTH, size=4, replace=False)
            corrupted[w * model.BCH_LENGTH + extra] ^= 1
        words = [corrupted[w * model.BCH_LENGTH:(w + 1) * model.BCH_LENGTH] for w in fail_words]
        failed = [source.decoder.bch.decode(word)[2] and source.decoder.bch.roots_found(word) > 0
                  for word in words]
        if not all(failed):
            continue
        received = source.channel(corrupted, channel_errors)
        counts = ["4F" if w in fail_words else str(sum(1 for v, _ in positions if v == w)) for w in range(2)]
        return library.add(name, received, "%d+%s" % (channel_errors, "+".join(counts)), information)
    raise RuntimeError("no 4-error pattern makes BCH word %s fail" % (fail_words,))


def bch_spread(library, source, count):
    """Three errors in each BCH word, bit b of a payload word taking its turn as b = 6c + 3w + e mod 64."""
    bits_per_word = 64
    payload_words = model.BCH_LENGTH // bits_per_word
    for c in range(count):
        generator = source.generator(c, 97)
        positions = []
        for w in range(2):
            words = generator.choice(payload_words, size=3, replace=False)
            for e in range(3):
                bit = (6 * c + 3 * w + e) % bits_per_word
                positions.append((w, int(words[e]) * bits_per_word + bit))
        bch_placed(library, source, "bch spread %d" % c, positions, c % 4)


def bch_d_zero(library, source, word):
    """Four errors in BCH word 0 or 1 with D = 0 and S5 != S1^5, before LDPC encoding, no channel error."""
    information = source.information()
    corrupted = information.copy()
    corrupted[word * model.BCH_LENGTH + np.array(model.D_ZERO_ERRORS)] ^= 1
    received = source.channel(corrupted, 0)
    counts = ["4F" if w == word else "0" for w in range(2)]
    return library.add(D_ZERO_NAMES[word], received, "0+" + "+".join(counts), information)


def build_workload(decoder, seed, settings, without_heavy=False, d_zero=False):
    library = Library(decoder, settings)
    source = Source(decoder, seed, SET_NUMBERS["workload"])
    noisy(library, source, "clean", 0)
    noisy(library, source, "light", 10)
    noisy(library, source, "medium", 40)
    if without_heavy:
        noisy(library, source, "medium in place of heavy", 40)
    else:
        heavy(library, source, settings)
    unconverged(library, source, settings)
    noisy(library, source, "clean after limit", 0)
    bch_errors(library, source, 3, 2, 5, want_fail=False)
    bch_errors(library, source, 4, 0, 5, want_fail=True)
    for errors in (30, 35, 45, 50):
        noisy(library, source, "medium", errors)

    # First and last bits of both BCH words, the last data bit among them
    last_data = model.BCH_DATA - 1
    last = model.BCH_LENGTH - 1
    bch_placed(library, source, "bch edges",
               [(0, 0), (0, last_data), (0, last), (1, 0), (1, last_data), (1, last)], 2)

    # One error (a locator of degree 1), and two errors in one payload word
    bch_placed(library, source, "bch 1+2", [(0, 5000), (1, 64 * 100 + 7), (1, 64 * 100 + 56)], 1)

    # Three errors in one payload word, and BCH word 1 uncorrectable
    bch_placed(library, source, "bch 3+4 word 1 fails", [(0, 64 * 17 + 1), (0, 64 * 17 + 30), (0, 64 * 17 + 62)],
               3, fail_words=(1,))
    bch_spread(library, source, BCH_SPREAD_CODEWORDS)

    # Appended, so that the codewords before them stay as released
    if d_zero:
        bch_d_zero(library, source, 0)
        bch_d_zero(library, source, 1)
    return library


def check_d_zero(library, bch):
    """Each D = 0 codeword must leave the engine unchanged and fail in its own BCH word alone."""
    problems = []
    entries = [entry for entry in library.entries if entry["name"] in D_ZERO_NAMES]
    if [entry["name"] for entry in entries] != list(D_ZERO_NAMES):
        return ["the workload does not hold the codewords %s" % " and ".join(D_ZERO_NAMES)]
    f = bch.field
    for word, entry in enumerate(entries):
        figures = entry["figures"]
        information = entry["received"][:model.INFO_BITS]
        failing = information[word * model.BCH_LENGTH:(word + 1) * model.BCH_LENGTH]
        s1, s3, s5 = bch.syndromes(failing)
        s1_cubed = f.multiply(f.multiply(s1, s1), s1)
        s1_fifth = f.multiply(f.multiply(s1_cubed, s1), s1)
        if not (s1 != 0 and s1_cubed == s3 and s5 != s1_fifth):
            problems.append("%s: BCH word %d has S1 = 0x%04x, S3 = 0x%04x, S5 = 0x%04x, where S1 != 0, "
                            "S3 = S1^3 and S5 != S1^5 are needed" % (entry["name"], word, s1, s3, s5))
        other = 1 - word
        if not (figures["iterations"] == 1 and figures["converged"] and figures["flips"] == 0
                and figures["bch%d_fail" % word] and figures["bch%d_count" % word] == 0
                and not figures["bch%d_fail" % other] and figures["bch%d_count" % other] == 0
                and np.array_equal(entry["payload"], information)):
            problems.append("%s does not converge in one iteration without flips and leave its payload "
                            "unchanged, failed in BCH word %d alone" % (entry["name"], word))
    return problems


def build_short(decoder, seed, settings):
    library = Library(decoder, settings)
    source = Source(decoder, seed, SET_NUMBERS["short"])
    noisy(library, source, "clean", 0)
    noisy(library, source, "light", 10)
    noisy(library, source, "medium", 40)
    noisy(library, source, "clean", 0)
    return library


def check_workload(library, cols):
    """The set must hold the cases that its bench runs rely on."""
    limit = model.MAX_LIMIT[cols]
    problems = []
    by_name = {entry["name"]: entry for entry in library.entries}
    f = by_name["limit, unconverged"]["figures"]
    if f["converged"] or f["iterations"] != limit:
        problems.append("the limit codeword does not run %d iterations unconverged" % limit)
    f = by_name["bch 3+2 injected"]["figures"]
    if not (f["converged"] and f["bch0_count"] == 3 and f["bch1_count"] == 2
            and not f["bch0_fail"] and not f["bch1_fail"] and by_name["bch 3+2 injected"]["recovered"]):
        problems.append("the 3+2 BCH codeword is not corrected to the sent information")
    f = by_name["bch 4+0 injected"]["figures"]
    if not (f["converged"] and f["bch0_fail"] and not f["bch1_fail"]):
        problems.append("the BCH failure codeword does not fail in word 0 alone")
    f = by_name["bch 3+4 word 1 fails"]["figures"]
    if not (f["converged"] and f["bch0_count"] == 3 and not f["bch0_fail"] and f["bch1_fail"]):
        problems.append("the codeword with BCH word 1 uncorrectable does not fail in word 1 alone")

    # The drop runs pick the slowest converging codeword, one without a BCH failure too
    slot = model.LANE_WORDS * DROP_LANE_NS / CORE_NS
    limit_cycles = decode_cycles(limit, cols)
    for run, clean_bch in (("drops", False), ("drop_records", True)):
        slowest = 0
        for entry in library.entries:
            f = entry["figures"]
            if entry["name"] != "limit, unconverged" and f["converged"] and \
               not (clean_bch and (f["bch0_fail"] or f["bch1_fail"])):
                slowest = max(slowest, f["iterations"])
        cycles = limit_cycles + decode_cycles(slowest, cols)
        if cycles <= 2 * slot:
            problems.append("the %s run does not fall behind the lane: the limit codeword and the slowest "
                            "converging one (%d iterations) decode in %d cycles, within two 4.8 ns lane slots "
                            "(%.0f cycles)" % (run, slowest, cycles, 2 * slot))

    failing = ("limit, unconverged", "bch 4+0 injected", "bch 3+4 word 1 fails") + D_ZERO_NAMES
    for entry in library.entries:
        f = entry["figures"]
        if entry["name"] not in failing and not entry["recovered"]:
            problems.append("%s does not recover the sent information" % entry["name"])
        if entry["name"].startswith("bch spread") and (f["bch0_count"], f["bch1_count"]) != (3, 3):
            problems.append("%s does not correct three errors in each BCH word" % entry["name"])
    return problems


def build_limit(decoder, seed, short):
    """The short codewords under the limit settings, then those that run to the limit."""
    library = Library(decoder, LIMIT_SETTINGS)
    for entry in short.entries:
        library.add(entry["name"], entry["received"], entry["errors"])
    source = Source(decoder, seed, SET_NUMBERS["limit"])
    noisy(library, source, "heavy at the limit", 120)

    # The histogram bin saturates at 255 corrected bits, which only a long run of low weights reaches
    information = source.information()
    for attempt in range(40):
        received = source.channel(information, 3000, attempt)
        payload, figures, record = decoder.decode(received, LIMIT_SETTINGS)
        if figures["corrections"] + figures["bch0_count"] + figures["bch1_count"] > 255:
            library.add("bin above 255", received, 3000, information)
            break
    else:
        raise RuntimeError("no codeword reaches 256 corrected bits under the limit settings")

    # Errors on the parity columns alone give the syndrome of whole block rows
    if decoder.cols_per_cycle == 2:
        information = source.information()
        codeword = decoder.ldpc.encode(information).reshape(-1)
        syndrome = np.zeros(code.CHECKS, dtype=np.int16)
        for row in WHOLE_ROWS:
            syndrome[row * code.CIRCULANT:(row + 1) * code.CIRCULANT] = 1
        errors = np.zeros(code.BITS, dtype=np.uint8)
        errors[model.INFO_BITS:] = (decoder.ldpc.parity_inverse() @ syndrome) & 1
        library.add("whole block rows", codeword ^ errors, int(errors.sum()), information)
    return library


def check_limit(library, short, cols):
    problems = []
    if not any(a["record"] != b["record"] for a, b in zip(library.entries, short.entries)):
        problems.append("no short codeword decodes differently under the limit settings")
    f = library.entries[len(short.entries)]["figures"]
    if f["converged"]:
        problems.append("the heavy limit codeword converges")

    # Bit 12 of the flip sum only shows a fault when the sum passes a multiple of 4,096
    if cols == 2:
        by_name = {entry["name"]: entry for entry in library.entries}
        f = by_name["whole block rows"]["figures"]
        if f["flips"] <= 8192 or f["iterations"] != model.MAX_LIMIT[cols]:
            problems.append("the whole block rows codeword flips %d bits in %d iterations, where more than "
                            "8,192 bits in %d are needed" % (f["flips"], f["iterations"], model.MAX_LIMIT[cols]))
    return problems


README = """.. Generated by model/make_cases.py; do not edit.

Test cases
==========

The codeword libraries in ``workload/``, ``short/``, ``limit/`` and ``noise/`` are generated by the
reference model with::

    python3 model/make_cases.py --cols {cols} --seed {seed}{out}

They hold ``COLS_PER_CYCLE = {cols}`` results. The hex files carry no comments because the
testbench reads them with ``$readmemh`` and counts their lines.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``count.hex``
     - number of codewords
   * - ``lane.hex``
     - 510 lane words per codeword, the first is the ``lane_sof`` word
   * - ``payload.hex``
     - 478 expected payload words per codeword
   * - ``record.hex``
     - expected record per codeword, with sequence, framing, dropped and cycles zero
   * - ``settings.hex``
     - ``CONTROL``, ``WEIGHT0``, ``WEIGHT1`` and ``WEIGHT2`` used for the set
"""

TABLES = """
The tables ``bad_code_table.json``, ``bad_offsets_table.json`` and ``bad_rank_table.json`` are
deliberately bad LDPC code tables written by ``model/make_bad_tables.py``. Each breaks one
property of the code, and ``python3 model/check_code.py --self-test`` requires each to fail
its own check.
"""

D_ZERO_TEXT = """
The workload set ends with two codewords that ``--bch-d-zero`` adds. Before the LDPC parity was
computed, bits 791, 1186, 10664 and 13053 of BCH word 0 were inverted in the first and the same
bits of BCH word 1 in the second, and neither has a channel error. The LDPC decoder therefore
stops after one iteration without a flip. The BCH word has ``S1 = 0x2b5c``,
``S3 = S1^3 = 0x306d`` and ``S5 = 0x37a2``, which differs from ``S1^5 = 0x15b0``, so no pattern
of three errors or fewer explains it and the word must fail. The expected payload keeps its
four errors, and the record shows the word's failure bit with a count of zero.
"""

D_ZERO_RELEASED = """
Apart from these two codewords the sets equal those of ``tests/cases``, which are unchanged
since release 1.0.
"""


def build_noise(decoder, seed):
    """Received words of random bits, about half of the 2,048 checks unsatisfied."""
    library = Library(decoder, NOISE_SETTINGS)
    source = Source(decoder, seed, SET_NUMBERS["noise"])
    for c in range(NOISE_CODEWORDS):
        received = source.generator(c, 95).integers(0, 2, size=code.BITS, dtype=np.uint8)
        library.add("random bits", received, "-")
    return library


def check_noise(library):
    problems = []
    for entry in library.entries:
        f = entry["figures"]
        if f["iterations"] != 1 or f["flips"] != 0 or f["residual"] < 900:
            problems.append("a noise codeword flips bits or leaves fewer than 900 checks unsatisfied")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cols", type=int, choices=(1, 2), default=1)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    # To see the checks fail: the workload without its heavy converging codeword
    parser.add_argument("--without-heavy", action="store_true")
    parser.add_argument("--bch-d-zero", action="store_true",
                        help="end the workload set with two codewords whose BCH word 0 or 1 has four "
                             "errors with D = 0 and S5 != S1^5")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if arguments.bch_d_zero and out.resolve() == REPOSITORY / "tests" / "cases":
        parser.error("--bch-d-zero needs --out, because the sets in tests/cases stay as released")

    start = time.time()
    decoder = model.Decoder(cols_per_cycle=arguments.cols)
    settings = model.DEFAULT_SETTINGS[arguments.cols]

    workload = build_workload(decoder, arguments.seed, settings, arguments.without_heavy, arguments.bch_d_zero)
    workload.summary("workload")
    problems = check_workload(workload, arguments.cols)
    if arguments.bch_d_zero:
        problems += check_d_zero(workload, decoder.bch)

    short = build_short(decoder, arguments.seed, settings)
    short.summary("short")
    limit = build_limit(decoder, arguments.seed, short)
    limit.summary("limit")
    problems += check_limit(limit, short, arguments.cols)
    noise = build_noise(decoder, arguments.seed)
    noise.summary("noise")
    problems += check_noise(noise)

    if problems:
        for problem in problems:
            print("ERROR: " + problem)
        return 1
    workload.write(out / "workload")
    short.write(out / "short")
    limit.write(out / "limit")
    noise.write(out / "noise")
    relative = os.path.relpath(out.resolve(), REPOSITORY)
    option = "" if relative == os.path.join("tests", "cases") else " --out " + relative
    if arguments.bch_d_zero:
        option = " --bch-d-zero" + option
    text = README.format(cols=arguments.cols, seed=arguments.seed, out=option)
    if arguments.bch_d_zero:
        text += D_ZERO_TEXT
        if arguments.cols == 1:
            text += D_ZERO_RELEASED
    (out / "README.rst").write_text(text + (TABLES if option == "" else ""))
    count = len(workload.entries) + len(short.entries) + len(limit.entries) + len(noise.entries)
    print("wrote %s: %d codewords in %.1f s" % (out, count, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
