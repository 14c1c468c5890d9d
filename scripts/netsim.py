"""Shared steps of the project's own simulations: netlist copies, cell models and the run."""

import os
import re
import subprocess

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                    "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                    "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
SIMULATE = os.path.join(ROOT, "tools", "check_sim.sh")


def model_netlist(source, work):
    """A copy of a netlist whose cells of every threshold flavour use the RVT models."""
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, os.path.basename(source))
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))
    return target


def cell_models():
    paths = [os.path.join(CELL_MODELS, name) for name in CELL_MODEL_FILES]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"no cell models at {missing[0]}")
    return paths


def macro_models(folder=None):
    folder = folder or os.path.join(ROOT, "rtl", "macros")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))


def netlist_files(netlists, work):
    """Netlist copies and the kit's cell models, in compile order."""
    copies = [model_netlist(path, os.path.join(work, "netlists", str(index))) for index, path in enumerate(netlists)]
    return copies + cell_models()


def simulate(kind, work, top, files, plusargs):
    """Compiles and runs one bench; returns the exit code and the run's log."""
    command = [SIMULATE, kind, work, top] + list(files) + ["--"] + list(plusargs)
    code = subprocess.run(command).returncode
    log_path = os.path.join(work, "run.log")
    log = ""
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as stream:
            log = stream.read()
    return code, log
