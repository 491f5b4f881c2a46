#!/usr/bin/env python3
# usage, from the project's root: tests/mutants/prove.py [--bad] [--out DIR] [--timeout S] [NAME ...]

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BANKS = 4

GATE_FILES = ["rtl/clock_gate.sv", "models/ICGx1_ASAP7_75t_R.sv"]
BANK_FILES = ["rtl/juliaca_pkg.sv", *GATE_FILES, "rtl/bank_check.sv", "rtl/bank_decide.sv", "rtl/bank_ids.sv",
              "rtl/bank_issue.sv", "rtl/bank_queue.sv", "rtl/tag_bank.sv", "tests/mutants/sram_cut.sv"]

# mutants as drawn
SF_CANDIDATE = ("rtl/bank_decide.sv",
                "sf_oldest[w] = sf_oldest[w] & (~sf_candidate[v] | (age[LLC_WAYS + w] > age[LLC_WAYS + v]));",
                "sf_oldest[w] = sf_oldest[w] & (~(sf_candidate[v] | (v == 0)) | (age[LLC_WAYS + w] > age[LLC_WAYS + v]));")
READ_GATE = ("rtl/bank_check.sv", ".enable      (read_pending),", ".enable      (read_pending | (INDEX == 4)),")
VALID4_RESET = ("rtl/tag_bank.sv", "if (!rst_n) begin\n      valid4 <= 1'b0;", "if (!rst_n) begin\n      valid4 <= issue;")

# Both copies start in the same state, which may be any state. The mesh reset reaches every register through
# the synchronizer, which test_mode low leaves in the path. Its last two flops have no reset, so rst_n may take
# any value in the first two cycles ("free"). It is then low for at least as long as the port is, 16 cycles by
# the specification, and so it is at every later reset ("hold").
POWER_UP = {"free": 2, "hold": 16}
# The same from the first cycle in reset on. It leaves out the two cycles before, in which the copies of the
# read gate and valid4 mutants can part.
IN_RESET = {"free": 0, "hold": 16}

SCAN_OFF = ("!scan_en", "scan_en is 0 in functional mode")
PROBE_EMPTY = ("!req_empty | req_probe", "the bank port raises req_empty only on a probe (proof port_empty)")

# outputs that the top reads only while their valid is high (proofs *_reads)
READ_GATE_MASK = {"res_tagres": "res_valid & res_request", "res_trk1_tag": "res_trk1_valid",
                  "res_trk1_snoops": "res_trk1_valid", "res_line_tag": "res_line_valid",
                  "err_uncorrectable": "err_valid", "err_corrected": "err_valid", "err_way": "err_valid"}

# Facts that make the read gate proof inductive, proved with it. The check's read registers are read only
# while read5 is high, the decision's registers for a rewrite or a queue entry only with it, and read4 and
# read5 follow from valid and empty after the first cycle.
CHECK = "g_sram[4].u_check."
READ_GATE_LEMMAS = {
    "expose": {**{"pipe_" + n: n for n in ["read4", "valid4", "empty4", "read5", "valid5", "empty5"]},
               **{"check_" + n: CHECK + n for n in ["parity_q", "same_q", "one_q"]},
               **{"check_" + n: CHECK + n + "[0]" for n in ["raw_q", "syndrome_q", "position_q", "low_q", "high_q"]},
               **{"decide_" + n: "u_decide." + n for n in ["rewrite_valid", "rewrite_payload0", "wb_push", "wb_push_way",
                                                           "snp_push", "snp_push_opcode", "snp_push_own_targets",
                                                           "snp_push_victim_targets", "snp_push_line_valid"]}},
    "lemma": {**{"check_" + n: "pipe_read5" for n in ["parity_q", "same_q", "one_q", "raw_q", "syndrome_q",
                                                      "position_q", "low_q", "high_q"]},
                   "decide_rewrite_payload0": "decide_rewrite_valid", "decide_wb_push_way": "decide_wb_push",
                   **{"decide_" + n: "decide_snp_push" for n in ["snp_push_opcode", "snp_push_own_targets",
                                                                 "snp_push_victim_targets", "snp_push_line_valid"]}},
    "invariant": ["proof_cycle == 0 || pipe_read4 == (pipe_valid4 && !pipe_empty4)",
                  "proof_cycle == 0 || pipe_read5 == (pipe_valid5 && !pipe_empty5)"],
}

# Facts for the valid4 proof. valid4 parts only after a first cycle of reset, in which the input queue may
# still hold a request, and valid5 takes it only once the reset has ended.
VALID4_LEMMAS = {
    "expose": {"pipe_valid4": "valid4", "queue_valid": "u_input_queue.valid"},
    "lemma": {"pipe_valid4": "rst_n"},
    "invariant": ["proof_low == 0 || queue_valid == 0"],
}

# Each proof names its cut, the mutation in its second copy, the outputs compared only while their valid is high
# ("mask"), the inputs that the second copy takes only while their valid is high and that are free otherwise
# ("ignore"), its reset and the other assumptions, and the verdict expected. Internal signals can be brought out
# ("expose") for facts that are proved along with the ports ("lemma", "invariant").
PROOFS = {
    "sf_candidate": {
        "text": "bank_decide.sv:206, sf_candidate[0] stuck at 1 in ~sf_candidate[v]",
        "top": "tag_bank", "files": BANK_FILES, "mutation": SF_CANDIDATE, "reset": POWER_UP,
        "mask": {"res_trk1_tag": "res_trk1_valid", "res_trk1_snoops": "res_trk1_valid"},
        "assume": [SCAN_OFF],
    },
    "read_gate": {
        "text": "clock_gate.sv:8, read4 stuck at 1 at the ENA pin of g_sram[4].u_check.u_read_gate",
        "top": "tag_bank", "files": BANK_FILES, "mutation": READ_GATE, "reset": IN_RESET,
        "mask": READ_GATE_MASK, "assume": [SCAN_OFF, PROBE_EMPTY],
        **READ_GATE_LEMMAS,
    },
    "valid4_reset": {
        "text": "tag_bank.sv:194, rst_n stuck at 1 in the logic of valid4",
        "top": "tag_bank", "files": BANK_FILES, "mutation": VALID4_RESET, "reset": IN_RESET,
        "assume": [SCAN_OFF], **VALID4_LEMMAS,
    },

    # the assumption on the bank's inputs
    "port_empty": {
        "text": "bank_port drives req_empty high only with req_probe",
        "top": "bank_port", "files": ["rtl/fifo_gated.sv", *GATE_FILES, "rtl/bank_port.sv"],
        "mutation": ("rtl/bank_port.sv", "assign req_probe = !send_request;",
                     "assign req_probe = !send_request | req_empty;"),
        "reset": POWER_UP, "assume": [SCAN_OFF],
    },

    # the top's readers of the masked outputs, with each valid as the mask has it
    "merge_reads": {
        "text": "result_merge ignores res_tagres unless res_valid and res_request",
        "top": "result_merge", "files": ["rtl/juliaca_pkg.sv", *GATE_FILES, "rtl/result_merge.sv"],
        "ignore": {"res_tagres": "res_valid & res_request"}, "reset": POWER_UP, "assume": [SCAN_OFF],
    },
    "tracker_reads": {
        "text": "line_tracker ignores res_trk1_tag and res_trk1_snoops unless res_trk1_valid",
        "top": "line_tracker", "files": ["rtl/juliaca_pkg.sv", "rtl/line_tracker.sv"],
        "ignore": {"res_trk1_tag": "res_trk1_valid", "res_trk1_snoops": "res_trk1_valid"},
        "reset": POWER_UP,
    },
    "coalescer_reads": {
        "text": "wb_coalescer ignores res_line_tag unless res_line_valid",
        "top": "wb_coalescer", "files": ["rtl/juliaca_pkg.sv", *GATE_FILES, "rtl/wb_coalescer.sv",
                                         "tests/mutants/sram_cut.sv"],
        "ignore": {"res_line_tag": "res_line_valid"}, "reset": POWER_UP, "assume": [SCAN_OFF],
    },
    "registers_reads": {
        "text": "cfg_regs ignores err_uncorrectable, err_corrected and err_way unless err_valid",
        "top": "cfg_regs", "files": ["rtl/juliaca_pkg.sv", "rtl/sync_2ff.sv", "rtl/cfg_regs.sv"],
        "ignore": {"err_uncorrectable": "err_valid", "err_corrected": "err_valid", "err_way": "err_valid"},
        "reset": POWER_UP,
    },

    # planted cases, each of which must come out different
    "bad_sf_candidate_unmasked": {
        "text": "the SF candidate mutant with every output compared in every cycle",
        "top": "tag_bank", "files": BANK_FILES, "mutation": SF_CANDIDATE, "reset": POWER_UP,
        "assume": [SCAN_OFF], "expect": "different",
    },
    "bad_read_gate_unmasked": {
        "text": "the read gate mutant with every output compared in every cycle",
        "top": "tag_bank", "files": BANK_FILES, "mutation": READ_GATE, "reset": IN_RESET,
        "assume": [SCAN_OFF, PROBE_EMPTY], **READ_GATE_LEMMAS, "expect": "different",
    },
    "bad_read_gate_empty_request": {
        "text": "the read gate mutant with its masks, and requests that may be empty",
        "top": "tag_bank", "files": BANK_FILES, "mutation": READ_GATE, "reset": IN_RESET,
        "mask": READ_GATE_MASK, "assume": [SCAN_OFF], **READ_GATE_LEMMAS, "expect": "different",
    },
    "bad_valid4_short_reset": {
        "text": "the valid4 mutant with rst_n low in the first cycle only",
        "top": "tag_bank", "files": BANK_FILES, "mutation": VALID4_RESET, "reset": {"free": 0, "hold": 1},
        "assume": [SCAN_OFF], "expect": "different",
    },
    "bad_tracker_reads_tag": {
        "text": "line_tracker with res_trk0_tag free whatever its valid",
        "top": "line_tracker", "files": ["rtl/juliaca_pkg.sv", "rtl/line_tracker.sv"],
        "ignore": {"res_trk0_tag": "1'b0"}, "reset": POWER_UP, "expect": "different",
    },
}


def yosys(script, work, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys failed, see %s\n%s" % (work / log, (result.stdout + result.stderr)[-2000:]))


def abc(command, work, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                                timeout=timeout)
        return result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        return "%s\ntimed out after %d s\n" % (expired.stdout or "", timeout)


def build_copy(proof, side, work):
    folder = work / side
    folder.mkdir()
    files = []
    for name in proof["files"]:
        text = (ROOT / name).read_text()
        if side == "gate" and proof.get("mutation", ("",))[0] == name:
            old, new = proof["mutation"][1:]
            if text.count(old) != 1:
                raise RuntimeError("%s: mutation text found %d times" % (name, text.count(old)))
            text = text.replace(old, new)
        (folder / pathlib.Path(name).name).write_text(text)
        files.append(str(folder / pathlib.Path(name).name))

    # Clock gates become enables and every register is left without an initial value. The SRAM macros' pins
    # become ports. Undefined constants, which here are the unreachable arms of full cases, read as 0.
    script = """read_verilog -sv -lib {pins}
read_slang --top {top} {files}
hierarchy -top {top}
proc
flatten
memory
opt_clean
formalff -declockgate
async2sync
dffunmap
formalff -clk2ff -ff2anyinit
expose -evert t:sram_pins t:sram_pins_wide
opt_expr -mux_undef
setundef -zero
{expose}rename {top} {side}
hierarchy -top {side}
delete =A:blackbox
opt_clean
write_rtlil {side}.il
""".format(pins=HERE / "sram_pins.v", top=proof["top"], files=" ".join(files), side=side,
           expose="".join("cd %s\nrename %s %s\ncd ..\nexpose w:%s\n" % (proof["top"], wire, alias, alias)
                          for alias, wire in proof.get("expose", {}).items()))
    (work / (side + ".ys")).write_text(script)
    yosys(side + ".ys", work, side + ".log")
    return share_start(work / (side + ".il"))


def share_start(path):
    # Every register reads, in the first cycle, an input named after it in place of its own value. The harness
    # gives the registers of the same name in both copies the same input.
    out = []
    count = 0
    cell = None
    for line in path.read_text().split("\n"):
        if re.match(r"\s*cell \$anyinit ", line):
            cell = [line.replace("$anyinit", "$ff", 1)]
            continue
        if cell is not None:
            cell.append(line)
            if line.strip() != "end":
                continue
            text = "\n".join(cell)
            width = int(re.search(r"parameter \\WIDTH (\d+)", text).group(1))
            q = re.search(r"connect \\Q (.*)", text).group(1)
            count += 1
            own = "$proof_q%d" % count
            start = "\\proof_start_" + re.sub(r"\W", "_", q.replace("\\", ""))
            out += ["  attribute \\init %d'%s" % (width, "0" * width), "  wire width %d %s" % (width, own),
                    "  wire width %d input %d %s" % (width, 100000 + count, start)]
            out += [c.replace("connect \\Q " + q, "connect \\Q " + own) for c in cell]
            out += ["  cell $mux $proof_mux%d" % count, "    parameter \\WIDTH %d" % width,
                    "    connect \\A %s" % own, "    connect \\B %s" % start, "    connect \\S \\proof_first",
                    "    connect \\Y %s" % q, "  end"]
            cell = None
            continue
        out.append(line)
        if line.startswith("module "):
            out += ["  attribute \\init 1'1", "  wire \\proof_first", "  cell $ff $proof_first_ff",
                    "    parameter \\WIDTH 1", "    connect \\D 1'0", "    connect \\Q \\proof_first", "  end"]
    path.write_text("\n".join(out))
    ports = {}
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(input|output) \d+ (\S+)$", "\n".join(out), re.M):
        ports[match.group(3).lstrip("\\")] = (match.group(2), int(match.group(1) or 1))
    return ports


def name(text):
    return text if re.fullmatch(r"[A-Za-z_]\w*", text) else "\\%s " % text


def element(signal, width, index):
    # element i of an unpacked array port is at BANKS-1-i in the flattened vector
    return "%s[%d +: %d]" % (name(signal), (BANKS - 1 - index) * (width // BANKS), width // BANKS)


def write_harness(proof, gold, gate, work):
    ours = [n for n in gold if not n.startswith("proof_start_")]
    if sorted(ours) != sorted(n for n in gate if not n.startswith("proof_start_")):
        raise RuntimeError("the two copies have different ports")
    inputs = {n: w for n, (d, w) in list(gold.items()) + list(gate.items()) if d == "input"}
    outputs = {n: w for n, (d, w) in gold.items() if d == "output"}
    ignore = proof.get("ignore", {})
    mask = {**proof.get("mask", {}), **proof.get("lemma", {})}
    for port in list(mask) + list(ignore):
        if port not in outputs and port not in inputs:
            raise RuntimeError("%s has no port %s" % (proof["top"], port))

    header = ["  input clk"] + ["  input [%d:0] %s" % (w - 1, name(n)) for n, w in inputs.items() if n != "clk"]
    header += ["  input [%d:0] %s" % (inputs[n] - 1, name("proof_other_" + n)) for n in ignore]
    body = []
    for side, copy in (("gold", gold), ("gate", gate)):
        body += ["  wire [%d:0] %s;" % (w - 1, name(side + "_" + n)) for n, w in outputs.items()]
        pins = []
        for n, (direction, width) in copy.items():
            source = n
            if direction == "output":
                source = side + "_" + n
            elif side == "gate" and n in ignore:
                source = "proof_mixed_" + n
            pins.append("    .%s(%s)" % (name(n), name(source)))
        body.append("  %s u_%s (\n%s\n  );" % (side, side, ",\n".join(pins)))

    # the second copy takes a free value of an ignored input while the input's valid is low
    for n, rule in ignore.items():
        body.append("  wire [%d:0] %s;" % (inputs[n] - 1, name("proof_mixed_" + n)))
        for i in range(BANKS):
            valid = re.sub(r"(?<!')\b([a-z]\w*)\b", lambda m: element(m.group(1), inputs[m.group(1)], i), rule)
            body.append("  assign %s = (%s) ? %s : %s;" % (
                element("proof_mixed_" + n, inputs[n], i), valid, element(n, inputs[n], i),
                element("proof_other_" + n, inputs[n], i)))

    # names in a mask or an invariant are the harness's counters, inputs, or outputs of the copy named
    def resolve(rule, side):
        return re.sub(r"(?<!')\b([a-z]\w*)\b", lambda m: m.group(1) if m.group(1) in inputs or
                      m.group(1).startswith("proof_") else name(side + "_" + m.group(1)), rule)

    checks = []
    for n in outputs:
        differ = "(%s != %s)" % (name("gold_" + n), name("gate_" + n))
        if n in mask:
            differ = "((%s) && %s)" % (resolve(mask[n], "gold"), differ)
        checks.append(differ)
    checks += ["!(%s)" % resolve(rule, side) for rule in proof.get("invariant", []) for side in ("gold", "gate")]
    reset = proof["reset"]
    body.append("""
  reg [4:0] proof_cycle = 0;
  reg [4:0] proof_low = 0;

  always @(posedge clk) begin
    if (proof_cycle != 31)
      proof_cycle <= proof_cycle + 1;
    proof_low <= rst_n ? 0 : (proof_low == 31 ? 31 : proof_low + 1);
  end

  wire proof_reset = proof_cycle < {free} ||
    (proof_cycle < {free} + {hold} ? !rst_n : !(rst_n && proof_low != 0 && proof_low < {hold}));

  always @* begin
    assume (proof_reset{assume});
    assert (!({checks}));
  end
""".format(free=reset["free"], hold=reset["hold"], checks=" ||\n      ".join(checks),
           assume="".join(" && (%s)" % rule for rule, reason in proof.get("assume", []))))
    text = "module proof (\n%s\n);\n\n%s\nendmodule\n" % (",\n".join(header), "\n".join(body))
    (work / "proof.v").write_text(text)


def build_model(work):
    script = """read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal proof.v
hierarchy -top proof
flatten
proc
chformal -lower
formalff -clk2ff
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit -map proof.aim proof.aig
"""
    (work / "proof.ys").write_text(script)
    yosys("proof.ys", work, "proof.log")


def prove(work, timeout):
    # Signal correspondence under the assumptions merges what stays equal, and the assumptions are then folded
    # into the property. Where that leaves no register and a constant 0 property the proof is done, and the
    # property checker takes anything else.
    text = abc("read_aiger proof.aig; print_stats; scorr -c; print_stats; fold; write_aiger reduced.aig", work,
               timeout)
    reduced = work / "reduced.aig"
    if reduced.exists():
        lines = reduced.read_bytes().split(b"\n")
        latches, outputs, ands = (int(n) for n in lines[0].split()[3:6])
        if latches == 0 and ands == 0 and all(line.strip() == b"0" for line in lines[1:1 + outputs]):
            text += "\nProperty proved by signal correspondence.\n"
        else:
            # a short bounded run first, which finds a shallow difference sooner than the property checker
            text += abc("read_aiger reduced.aig; bmc3 -F 24 -T 600; write_cex -n cex.txt", work, 660)
            if not re.search(r"^Output 0 of miter .* was asserted in frame \d+", text, re.M):
                text += abc("read_aiger reduced.aig; pdr -T %d; write_cex -n cex.txt" % timeout, work, timeout + 60)
    (work / "abc.log").write_text(text)
    if re.search(r"^Property proved", text, re.M):
        return "equivalent"
    if re.search(r"^Output 0 of miter .* was asserted in frame \d+", text, re.M):
        write_trace(work)
        return "different"
    return "undecided"


def write_trace(work):
    # the counterexample's inputs by name and cycle, the start state included
    names = {}
    for line in (work / "proof.aim").read_text().split("\n"):
        fields = line.split()
        if fields and fields[0] == "input":
            names[int(fields[1])] = (fields[3], int(fields[2]))
    values = {}
    for match in re.finditer(r"^pi(\d+)@(\d+)=([01])", (work / "cex.txt").read_text(), re.M):
        signal, bit = names[int(match.group(1))]
        key = (signal, int(match.group(2)))
        values[key] = values.get(key, 0) | (int(match.group(3)) << bit)
    frames = 1 + max(frame for signal, frame in values)
    lines = []
    for signal in dict.fromkeys(signal for signal, frame in sorted(values)):
        if signal.startswith("proof_start_"):
            lines.append("%s = %x" % (signal, values.get((signal, 0), 0)))
        else:
            lines.append("%s: %s" % (signal, " ".join("%x" % values.get((signal, f), 0) for f in range(frames))))
    (work / "trace.txt").write_text("\n".join(lines) + "\n")


def top_readers(port):
    # the modules of the top that take the array of this bank output, and any other use of it
    text = (ROOT / "rtl" / "juliaca.sv").read_text()
    instance = re.compile(r"^\s*(\w+)\s+(?:#\((?:[^()]|\([^()]*\))*\)\s*)?u_\w+\s*\((.*?)\n\s*\);", re.S | re.M)
    readers = set()
    for match in instance.finditer(text):
        if re.search(r"\b%s\b" % port, re.sub(r"\.\w+", "", match.group(2))):
            readers.add(match.group(1))
    others = len(re.findall(r"\b%s\b" % port, instance.sub("", text))) - 1
    return readers - {"tag_bank"}, others


def check_masks(names):
    # every mask of a bank output needs the proof that its one reader in the top ignores it under that valid
    good = True
    for key in names:
        for port, valid in PROOFS[key].get("mask", {}).items():
            if port in PROOFS[key].get("expose", {}):
                continue
            readers, others = top_readers(port)
            covered = [k for k, p in PROOFS.items() if p["top"] in readers and p.get("ignore", {}).get(port) == valid
                       and p["reset"]["free"] >= PROOFS[key]["reset"]["free"] and not k.startswith("bad_")]
            if len(readers) != 1 or others != 0 or not covered:
                print("FAIL %s: %s is read by %s and used %d times elsewhere in the top, with no proof that it is "
                      "ignored unless %s" % (key, port, sorted(readers), others, valid))
                good = False
            elif covered[0] not in names:
                print("note: the mask on %s in %s rests on %s, which this run leaves out" % (port, key, covered[0]))
    return good


def run(key, out, timeout):
    proof = PROOFS[key]
    work = out / key
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    try:
        gold = build_copy(proof, "gold", work)
        gate = build_copy(proof, "gate", work)
        alone = [n for n in list(gold) + list(gate) if n.startswith("proof_start_") and (n in gold) != (n in gate)]
        if alone:
            print("note: %s: %d registers start in each copy on their own, as %s" % (key, len(alone), alone[0]))
        write_harness(proof, gold, gate, work)
        build_model(work)
        verdict = prove(work, timeout)
    except RuntimeError as error:
        (work / "error.log").write_text(str(error))
        verdict = "error: %s" % str(error).split("\n")[0]
    expected = proof.get("expect", "equivalent")
    print("%s %s: %s: %s in %.0f s" % ("PASS" if verdict == expected else "FAIL", key, proof["text"], verdict,
                                        time.time() - start), flush=True)
    if verdict != expected:
        print("    expected %s; see %s" % (expected, work))
    elif verdict == "different":
        print("    trace in %s" % (work / "trace.txt"))
    return verdict == expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--bad", action="store_true", help="the planted cases, which must come out different")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    names = args.names or [n for n in PROOFS if n.startswith("bad_") == args.bad]
    for key in names:
        if key not in PROOFS:
            raise SystemExit("unknown proof %s" % key)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = [check_masks([n for n in names if "expect" not in PROOFS[n]])]
    results += [run(key, out, args.timeout) for key in names]
    print("mutant proofs: %d passed, %d failed" % (sum(results), len(results) - sum(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
