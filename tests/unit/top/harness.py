"""Builds a unit bench with Verilator under build/top and runs it."""

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "top" / "unit"


def build(name, top, sources, parameters=None):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY",
        "-j", "4", "--build-jobs", "4", "-y", str(ROOT / "rtl"), "-y", str(ROOT / "models"), "--top-module", top, "--Mdir", str(directory / "obj"),
        "-o", str(directory / top),
    ]
    for key, value in (parameters or {}).items():
        command.append(f"-G{key}={value}")
    command += [str(ROOT / source) for source in sources]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return directory / top


def run(binary, plusargs=(), timeout=600):
    result = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failed = "BENCH FAIL" in output or "Assertion failed" in output or "%Error" in output
    passed = result.returncode == 0 and not failed and verdicts and verdicts[-1] == "BENCH PASS"
    if not passed:
        last_bench = [line for line in lines if "BENCH" in line or "Assertion" in line or "Error" in line]
        raise AssertionError("\n".join((last_bench or lines)[-30:]))
    return output


def write_vectors(name, file_name, rows):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    path = directory / file_name
    path.write_text("".join(row + "\n" for row in rows))
    return path
