#!/usr/bin/env python3
"""Compare the host results and output packets of the top testbench's runs at two lane counts.

usage: lanes_compare.py [--miss RUN] [--show N] REF_DIR REF_LANES DIR LANES RUN [RUN ...]
       lanes_compare.py --id-misses LOG

Each folder holds RUN.trace (the lane monitor's lines), RUN.log (the testbench's output) and RUN.status (the
simulator's exit code and seconds). A result of the ID function that differs only in its lane count field,
REF_LANES against LANES, is the expected difference. Every other difference fails the run, as do a missing or
unreadable file, a nonzero exit, a testbench that did not end with BENCH PASS and a trace without its end line.
A run named by --miss is reported but does not fail the comparison.

With --id-misses the testbench's log of a five-lane run must have failed on ID results alone: every error gives a
returned and an expected word that differ only in a lane count field of 5 against 4, and the error count of the
last line matches them.
"""
import argparse
import re
import sys
from pathlib import Path

FUNC_ID = 0x01
FUNC_NAMES = {
    0x00: 'NOP', 0x01: 'ID', 0x02: 'FB_WRITE', 0x03: 'FB_READ', 0x04: 'CM_WRITE', 0x05: 'CM_READ',
    0x06: 'CB_WRITE', 0x07: 'CB_READ', 0x08: 'VR_WRITE', 0x09: 'VR_READ', 0x0a: 'VLOAD', 0x0b: 'VSTORE',
    0x0c: 'VNORM', 0x0d: 'VBFLY', 0x10: 'MDCT', 0x11: 'VQ_SEARCH', 0x12: 'SEND_FB', 0x13: 'SEND_WORD',
    0x14: 'STREAM_CTRL', 0x15: 'FRAME_DONE', 0x16: 'STATUS',
}

# data can hold x or z where the bench reads a word that nothing has written
RESULT = re.compile(r'result (\d+) func ([0-9a-f]{2}) tag (\d+) data ([0-9a-fxzXZ]{8})$')
WORD = re.compile(r'word (\d+) data ([0-9a-fxzXZ]{8}) user ([0-3xzXZ]) last ([01xzXZ])$')
RESET = re.compile(r'reset \d+$')
END = re.compile(r'end (\d+) requests (\d+) results (\d+) words (\d+) packets$')


class Broken(Exception):
    pass


def func_name(func):
    return FUNC_NAMES.get(func, f'function 0x{func:02x}')


def read_trace(path):
    """Results as (func, tag, data), packets as lists of (data, user) with a flag for a packet cut by reset."""
    if not path.is_file():
        raise Broken(f'{path} is missing')
    results = []
    packets = []
    words = []
    resets = 0
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if end is not None:
            raise Broken(f'{path}:{number}: line after the end line')
        if match := RESULT.match(line):
            if int(match[1]) != len(results):
                raise Broken(f'{path}:{number}: result {match[1]} out of sequence')
            results.append((int(match[2], 16), int(match[3]), match[4]))
        elif match := WORD.match(line):
            words.append((match[2], match[3]))
            if match[4] == '1':
                packets.append((words, False))
                words = []
        elif RESET.match(line):
            resets += 1
            if words:
                packets.append((words, True))
                words = []
        elif match := END.match(line):
            end = [int(value) for value in match.groups()]
        else:
            raise Broken(f'{path}:{number}: unparsed line: {line!r}')
    if end is None:
        raise Broken(f'{path} has no end line, so the run did not finish')
    if end[1] != len(results) or end[2] != sum(len(packet) for packet, _ in packets) + len(words):
        raise Broken(f'{path}: end line counts {end} disagree with the lines above it')
    if words:
        packets.append((words, True))
    return results, packets, resets


def bench_problems(folder, run):
    """What keeps a run from counting as a pass: its exit code and the testbench's last line."""
    problems = []
    status = folder / f'{run}.status'
    log = folder / f'{run}.log'
    fields = status.read_text().split() if status.is_file() else []
    if not fields:
        problems.append(f'{status} is missing or empty')
    elif fields[0] != '0':
        problems.append(f'{status}: the simulator exited with {fields[0]}')
    lines = [line for line in log.read_text().splitlines() if line.strip()] if log.is_file() else []
    if not log.is_file():
        problems.append(f'{log} is missing')
    elif not lines or lines[-1] != 'BENCH PASS':
        problems.append(f'{log} does not end with BENCH PASS (last line {lines[-1] if lines else "none"!r})')
    return problems


def is_id_difference(ref, new, ref_lanes, lanes):
    (ref_func, ref_tag, ref_data), (func, tag, data) = ref, new
    if not (ref_func == func == FUNC_ID and ref_tag == tag and re.fullmatch('[0-9a-f]{8}', ref_data)
            and re.fullmatch('[0-9a-f]{8}', data)):
        return False
    return ref_data[:6] == data[:6] and int(ref_data[6:], 16) == ref_lanes and int(data[6:], 16) == lanes


def compare_run(ref_dir, ref_lanes, new_dir, lanes, run):
    ref_results, ref_packets, ref_resets = read_trace(ref_dir / f'{run}.trace')
    results, packets, resets = read_trace(new_dir / f'{run}.trace')
    expected = 0
    differences = []

    for index, (ref, new) in enumerate(zip(ref_results, results)):
        if ref == new:
            continue
        if is_id_difference(ref, new, ref_lanes, lanes):
            expected += 1
            continue
        differences.append(f'result {index} {func_name(ref[0])} tag {ref[1]}: 0x{ref[2]} at {ref_lanes} lanes, '
                           f'{func_name(new[0])} tag {new[1]} 0x{new[2]} at {lanes}')
    if len(ref_results) != len(results):
        differences.append(f'{len(ref_results)} results at {ref_lanes} lanes, {len(results)} at {lanes}')

    for index, ((ref_words, ref_cut), (words, cut)) in enumerate(zip(ref_packets, packets)):
        if ref_cut != cut:
            differences.append(f'packet {index} cut by a reset at {ref_lanes if ref_cut else lanes} lanes only')
        for position, (ref_word, word) in enumerate(zip(ref_words, words)):
            if ref_word != word:
                differences.append(f'packet {index} word {position}: 0x{ref_word[0]} user {ref_word[1]} at '
                                   f'{ref_lanes} lanes, 0x{word[0]} user {word[1]} at {lanes}')
        if len(ref_words) != len(words):
            differences.append(f'packet {index}: {len(ref_words)} words at {ref_lanes} lanes, {len(words)} at {lanes}')
    if len(ref_packets) != len(packets):
        differences.append(f'{len(ref_packets)} packets at {ref_lanes} lanes, {len(packets)} at {lanes}')
    if ref_resets != resets:
        differences.append(f'{ref_resets} core resets at {ref_lanes} lanes, {resets} at {lanes}')

    compared = (min(len(ref_results), len(results)), min(len(ref_packets), len(packets)),
                sum(min(len(a), len(b)) for (a, _), (b, _) in zip(ref_packets, packets)))
    return compared, expected, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--miss', action='append', default=[], metavar='RUN')
    parser.add_argument('--show', type=int, default=5, metavar='N')
    parser.add_argument('ref_dir', type=Path)
    parser.add_argument('ref_lanes', type=int)
    parser.add_argument('new_dir', type=Path)
    parser.add_argument('lanes', type=int)
    parser.add_argument('runs', nargs='+')
    args = parser.parse_args()

    failed = []
    for run in args.runs:
        listed = run in args.miss
        problems = bench_problems(args.ref_dir, run) + bench_problems(args.new_dir, run)
        try:
            (results, packets, words), expected, differences = compare_run(
                args.ref_dir, args.ref_lanes, args.new_dir, args.lanes, run)
        except (Broken, OSError, UnicodeDecodeError) as error:
            print(f'{run}: FAIL, {error}')
            for line in problems:
                print(f'  {line}')
            failed.append(run)
            continue
        if problems:
            verdict = 'FAIL'
            failed.append(run)
        elif not differences:
            verdict = 'PASS, a listed miss that now passes' if listed else 'PASS'
        elif listed:
            verdict = 'listed miss'
        else:
            verdict = 'FAIL'
            failed.append(run)
        bench = 'BENCH PASS at both' if not problems else f'{len(problems)} bench problems'
        print(f'{run}: {results} results, {packets} packets ({words} words) compared, {expected} expected ID '
              f'differences, {len(differences)} other differences, {bench}, {verdict}')
        for line in problems:
            print(f'  {line}')
        for line in differences[:args.show]:
            print(f'  {line}')
        if len(differences) > args.show:
            print(f'  and {len(differences) - args.show} more')

    misses = [run for run in args.runs if run in args.miss]
    summary = f'{len(args.runs)} runs at {args.ref_lanes} and {args.lanes} lanes'
    if misses:
        summary += f', listed misses: {" ".join(misses)}'
    if failed:
        print(f'FAIL, {summary}, failing: {" ".join(failed)}')
        return 1
    print(f'PASS, {summary}')
    return 0


def id_misses(path):
    """True when every error of a testbench log is an ID word with 5 lanes where the testbench expected 4."""
    text = Path(path).read_text()
    errors = re.findall(r'^BENCH FAIL [0-9.]+ ns: .*$', text, re.M)
    summary = re.search(r'^BENCH FAIL \((\d+) errors?, \d+ checks\)$', text, re.M)
    if not errors or not summary or int(summary.group(1)) != len(errors):
        print(f'lanes_compare: {path}: {len(errors)} errors against the summary {summary and summary.group(0)}')
        return False
    for line in errors:
        found = re.search(r'returned (?:as )?0x([0-9a-f]+), expected 0x([0-9a-f]+)', line)
        if not found or len(found.group(1)) != len(found.group(2)):
            print(f'lanes_compare: {path}: another error: {line}')
            return False
        returned, expected = found.groups()
        differing = [index for index in range(len(returned)) if returned[index] != expected[index]]
        if not differing or any(returned[index] != '5' or expected[index] != '4' for index in differing):
            print(f'lanes_compare: {path}: not the lane count alone: {line}')
            return False
    return True


if __name__ == '__main__':
    if len(sys.argv) == 3 and sys.argv[1] == '--id-misses':
        sys.exit(0 if id_misses(sys.argv[2]) else 1)
    sys.exit(main())
