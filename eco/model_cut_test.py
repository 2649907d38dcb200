#!/usr/bin/env python3
"""Group cut checks for the release 1.2 reference model (level edec_eco2)."""

import argparse
import importlib.util
import os
import random
import subprocess
import sys
import tempfile

LEVEL = "edec_eco2"
GROUP_CUT = 8


def load_model(path):
    spec = importlib.util.spec_from_file_location("edec_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def group_header(model, lane, first, last, length, start_context=0, value_count=0):
    return (model.TYPE_GROUP | lane << 4 | first << 6 | last << 7 | length << 8
            | start_context << 20 | value_count << 32)


def config_header(model, lanes=0xF, limit=1024, mask=0):
    return model.TYPE_CONFIG | lanes << 20 | limit << 24 | mask << 40


def cut_table(model):
    Config, ClusterSpec = model.Config, model.ClusterSpec
    values = {token: 5 + token % 7 for token in range(20)}
    values.update({token: 2 for token in range(20, 26)})
    distances = {token: 1 + token % 3 for token in range(24)}
    clusters = [ClusterSpec(Config(4), "complex", 26, lengths=model.huffman_lengths(values, 15)),
                ClusterSpec(Config(4), "complex", 24, lengths=model.huffman_lengths(distances, 15))]
    return model.TableSpec(clusters, [0, 0, 0, 0], lz77=(20, 1, Config(2), 1))


def literals(encoder, rng, count):
    for _ in range(count):
        encoder.value(rng.randrange(0, 256))


class Stream:
    """A packet stream with the tokens we expect from it on edec_eco2."""

    def __init__(self, model, seed):
        self.model = model
        self.rng = random.Random(seed)
        self.table_spec = cut_table(model)
        self.words = []
        self.tokens = [[] for _ in range(4)]
        self.statuses = []
        self.mask = 0

    # packets
    def config(self, lanes=0xF, limit=1024, mask=0):
        self.words.append(config_header(self.model, lanes, limit, mask))
        self.mask = mask

    def table(self):
        payload = self.table_spec.words()
        self.words += [self.model.TYPE_TABLE | len(payload) << 8] + payload

    def start(self, mask=0):
        self.config(mask=mask)
        self.table()

    def encoder(self, count, start_context=0):
        encoder = self.model.GroupEncoder(self.table_spec, start_context)
        literals(encoder, self.rng, count)
        return encoder

    def send(self, lane, words, value_count=0, start_context=0, size=2, first=True, last=True):
        """Group packets of at most size words, with first and last where asked."""
        for index in range(0, len(words), size):
            chunk = words[index:index + size]
            is_first = int(first and index == 0)
            is_last = int(last and index + size >= len(words))
            header = group_header(self.model, lane, is_first, is_last, len(chunk),
                                  start_context if is_first else 0, value_count if is_first else 0)
            self.words += [header] + chunk

    # expected tokens
    def status(self, code, lane):
        if not self.mask >> (code - 1) & 1:
            self.statuses.append(code | lane << 8)

    def expect(self, lane, values, code=0):
        self.tokens[lane] += [(lane, context, value) for context, value in values]
        self.tokens[lane].append((lane, self.model.END_CONTEXT, (1 << 31 if code else 0) | len(values)))
        if code:
            self.status(code, lane)

    def refused(self, lane, packets):
        for _ in range(packets):
            self.status(self.model.GROUP_REFUSED, lane)

    def check(self):
        tokens = self.model.Model(level=LEVEL).run(self.words)
        for lane in range(4):
            got = [token for token in tokens
                   if token[0] == lane and token[1] != self.model.STATUS_CONTEXT]
            if got != self.tokens[lane]:
                index = next((n for n, (a, b) in enumerate(zip(got, self.tokens[lane])) if a != b),
                             min(len(got), len(self.tokens[lane])))
                have = self.model.describe(got[index]) if index < len(got) else "none"
                want = (self.model.describe(self.tokens[lane][index])
                        if index < len(self.tokens[lane]) else "none")
                raise AssertionError(f"stream {lane} token {index}: model {have}, expected {want}")
        got = sorted(token[2] for token in tokens if token[1] == self.model.STATUS_CONTEXT)
        if got != sorted(self.statuses):
            raise AssertionError(f"status words {[hex(word) for word in got]}, expected "
                                 f"{[hex(word) for word in sorted(self.statuses)]}")
        return tokens


# checks

def check_mid_group(model):
    stream = Stream(model, 1)
    stream.start()
    encoder = stream.encoder(150)
    words, sent = encoder.cut(6)
    assert 0 < sent < 150
    stream.send(0, words, value_count=150, last=False)
    stream.expect(0, encoder.values[:sent], GROUP_CUT)
    stream.config()
    stream.check()


def check_count_reached(model):
    stream = Stream(model, 2)
    stream.start()
    encoder = stream.encoder(150)
    words, sent = encoder.cut(4)
    count = sent - 3
    assert count > 0
    stream.send(2, words, value_count=count, last=False)
    stream.expect(2, encoder.values[:count])
    stream.config()
    stream.check()


def check_two_lanes(model):
    stream = Stream(model, 3)
    stream.start()
    cuts = {}
    for lane, word_count in ((1, 3), (2, 5)):
        encoder = stream.encoder(120, start_context=lane)
        words, sent = encoder.cut(word_count)
        stream.send(lane, words, value_count=120, start_context=lane, size=1, last=False)
        cuts[lane] = encoder.values[:sent]
    for lane, values in cuts.items():
        stream.expect(lane, values, GROUP_CUT)
    stream.table()

    # both lanes decode whole groups after the new table
    for lane in (1, 2):
        encoder = stream.encoder(40)
        stream.send(lane, encoder.words(), value_count=40)
        stream.expect(lane, encoder.values)
    stream.check()


def check_whole_groups_kept(model):
    stream = Stream(model, 4)
    stream.start()

    # a whole group on lane 3 and one on lane 0, ahead of and around the open one
    earlier = stream.encoder(60)
    stream.send(3, earlier.words(), value_count=60)
    other = stream.encoder(70)
    other_words = other.words()
    stream.send(0, other_words[:2], value_count=70, last=False)
    cut = stream.encoder(200)
    words, sent = cut.cut(4)
    stream.send(3, words, value_count=200, last=False)
    stream.send(0, other_words[2:], first=False)

    stream.expect(3, earlier.values)
    stream.expect(0, other.values)
    stream.expect(3, cut.values[:sent], GROUP_CUT)
    stream.config()
    stream.check()


def check_refused_then_new(model):
    stream = Stream(model, 5)
    stream.start()
    encoder = stream.encoder(200)
    whole = encoder.words()
    words, sent = encoder.cut(3)
    stream.send(1, words, value_count=200, size=3, last=False)
    stream.expect(1, encoder.values[:sent], GROUP_CUT)
    stream.config()

    # the rest of the cut group, then a new group
    rest = whole[3:]
    stream.send(1, rest, size=2, first=False)
    stream.refused(1, (len(rest) + 1) // 2)
    fresh = stream.encoder(50, start_context=2)
    stream.send(1, fresh.words(), value_count=50, start_context=2)
    stream.expect(1, fresh.values)
    stream.check()


def check_mask_hides(model):
    stream = Stream(model, 6)
    stream.start(mask=0x80)
    encoder = stream.encoder(100)
    words, sent = encoder.cut(2)
    stream.send(2, words, value_count=100, last=False)
    stream.expect(2, encoder.values[:sent], GROUP_CUT)
    stream.config(mask=0x80)
    tokens = stream.check()
    marker = [token for token in tokens if token[0] == 2 and token[1] == model.END_CONTEXT][-1]
    assert marker[2] >> 31 == 1, "end marker lost bit 31"


def check_mask_before_barrier(model):
    stream = Stream(model, 7)

    # the barrier sets bit 7, and its own cut still reports
    stream.start()
    encoder = stream.encoder(100)
    words, sent = encoder.cut(2)
    stream.send(0, words, value_count=100, last=False)
    stream.expect(0, encoder.values[:sent], GROUP_CUT)
    stream.config(mask=0x80)

    # the barrier clears bit 7, and its own cut stays hidden
    encoder = stream.encoder(100)
    words, sent = encoder.cut(3)
    stream.send(1, words, value_count=100, last=False)
    stream.expect(1, encoder.values[:sent], GROUP_CUT)
    stream.config(mask=0)
    stream.check()


def check_disable_cut_lane(model):
    stream = Stream(model, 8)
    stream.start()
    encoder = stream.encoder(150)
    whole = encoder.words()
    words, sent = encoder.cut(4)
    stream.send(3, words, value_count=150, last=False)
    stream.expect(3, encoder.values[:sent], GROUP_CUT)
    stream.config(lanes=0b0111)

    # lane 3 refuses the rest and a new group, lane 0 decodes
    stream.send(3, whole[4:8], first=False, last=False)
    stream.refused(3, 2)
    fresh = stream.encoder(30)
    stream.send(3, fresh.words(), value_count=30)
    stream.refused(3, (len(fresh.words()) + 1) // 2)
    other = stream.encoder(30)
    stream.send(0, other.words(), value_count=30)
    stream.expect(0, other.values)
    stream.check()


def check_old_limit(model):
    stream = Stream(model, 9)
    stream.start()
    encoder = stream.encoder(40)
    encoder.copy(8, 30)
    copy_end = encoder.writer.position
    literals(encoder, stream.rng, 100)
    words, sent = encoder.cut(copy_end // 64 + 2)
    assert 48 < sent < 148
    stream.send(1, words, value_count=300, last=False)
    stream.expect(1, encoder.values[:sent], GROUP_CUT)
    stream.config(limit=10)
    stream.check()


def check_distance_error_kept(model):
    stream = Stream(model, 10)
    stream.start()
    encoder = stream.encoder(40)
    encoder.copy(5, 100)
    copy_end = encoder.writer.position
    literals(encoder, stream.rng, 100)
    words, _ = encoder.cut(copy_end // 64 + 2)
    assert encoder.stopped == 40
    stream.send(2, words, value_count=300, size=1, last=False)
    stream.expect(2, encoder.values[:40], model.DISTANCE_ERROR)
    stream.table()
    stream.check()


def check_no_values(model):
    stream = Stream(model, 11)
    stream.start()
    stream.send(0, [stream.rng.getrandbits(64)], value_count=0, last=False)
    stream.expect(0, [])
    stream.config()
    stream.check()


def check_released_levels(model):
    stream = Stream(model, 12)
    stream.start()
    stream.send(0, stream.encoder(100).words()[:2], value_count=100, last=False)
    stream.config()
    for level in ("edec", "edec_eco"):
        try:
            model.Model(level=level).run(stream.words)
        except ValueError as error:
            assert "open group" in str(error), f"{level}: {error}"
        else:
            raise AssertionError(f"{level} took a barrier inside an open group")


def check_command_line(model):
    stream = Stream(model, 13)
    stream.start()
    encoder = stream.encoder(150)
    words, sent = encoder.cut(5)
    stream.send(1, words, value_count=150, last=False)
    stream.expect(1, encoder.values[:sent], GROUP_CUT)
    stream.config()
    tokens = stream.check()

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cut.in.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(model.hex_lines(stream.words)) + "\n")
        command = [sys.executable, model.__file__, "decode", path, "--level", LEVEL]
        words_out = subprocess.run(command, capture_output=True, text=True, check=True).stdout
        listing = subprocess.run(command + ["--list"], capture_output=True, text=True, check=True).stdout
    assert words_out.split() == model.hex_lines(model.expected_words(tokens)), "hex output differs"
    assert f"0 status code {GROUP_CUT} lane 1" in listing, "no code 8 line in the listing"
    assert f"1 end error sent {sent}" in listing, "no cut end marker in the listing"


CHECKS = [
    ("cut in mid-group sends code 8 and the count", check_mid_group),
    ("cut after value_count values ends normally", check_count_reached),
    ("one table barrier cuts two lanes", check_two_lanes),
    ("whole groups on the cut lane and another lane are kept", check_whole_groups_kept),
    ("rest of the cut group refused, new group decoded", check_refused_then_new),
    ("error_mask bit 7 hides code 8, marker keeps bit 31", check_mask_hides),
    ("code 8 judged by the mask before the barrier", check_mask_before_barrier),
    ("configuration barrier disables the cut lane", check_disable_cut_lane),
    ("cut group decodes under the limit before the barrier", check_old_limit),
    ("distance error in a cut group keeps code 2", check_distance_error_kept),
    ("cut group of no values ends normally", check_no_values),
    ("edec and edec_eco still refuse a barrier in a group", check_released_levels),
    ("command line prints the cut tokens", check_command_line),
]


def check_cases(model, folder):
    """Every locked case must decode to its .out.hex on every level."""
    names = sorted(name[:-len(".in.hex")] for name in os.listdir(folder) if name.endswith(".in.hex"))
    if not names:
        raise AssertionError(f"no cases in {folder}")
    failures = []
    for name in names:
        with open(os.path.join(folder, name + ".out.hex")) as handle:
            locked = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        for level in (None, "edec_eco", LEVEL):
            command = [sys.executable, model.__file__, "decode", os.path.join(folder, name + ".in.hex")]
            if level:
                command += ["--level", level]
            result = subprocess.run(command, capture_output=True, text=True)
            label = f"{name} {level or 'default'}"
            if result.returncode:
                reason = (result.stderr.strip().splitlines() or ["no message"])[-1]
                failures.append(f"{label}: exit {result.returncode}, {reason}")
            elif result.stdout.split() != locked:
                failures.append(f"{label}: differs from {name}.out.hex")
            else:
                print(f"  {label}: {len(locked) - 1} tokens as locked")
    if failures:
        raise AssertionError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="group cut checks of the edec reference model")
    parser.add_argument("model", help="path of edec_model.py")
    parser.add_argument("--cases", help="folder of locked cases to decode on every level")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    checks = list(CHECKS)
    if arguments.cases:
        checks.append(("locked cases decode as before",
                       lambda module: check_cases(module, arguments.cases)))

    failed = 0
    for name, check in checks:
        try:
            check(model)
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(checks) - failed} of {len(checks)} passed on {arguments.model}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
