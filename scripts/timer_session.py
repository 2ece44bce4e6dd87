import os
import signal
import subprocess
from pathlib import Path


def run_timer(command, env, log, timeout):
    """Run one timer session into its log; return a problem, or None."""
    with open(log, "w") as out:
        process = subprocess.Popen(command, env=env, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the timer may have started threads or children of its own, so the whole group goes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout} s"
    if status != 0:
        return f"timer exited {status}, see {log}"
    return check_log(log)


def check_log(path):
    text = path.read_text(errors="replace")
    bad = [line for line in text.splitlines()
           if "not found" in line or line.startswith("[ERROR") or "Error:" in line]
    if bad:
        return "; ".join(bad[:3])
    if "unannotated drivers" not in text:
        return "no parasitic annotation report"
    return None


def add_design_arguments(parser, root):
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--top-dir", type=Path, default=root / "build/flow/ulc_top")
    parser.add_argument("--pol-dir", type=Path, default=root / "build/flow/ulc_pol")
    parser.add_argument("--sdc", type=Path, default=root / "flow/sdc/ulc_top.sdc")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)


def design_files(args):
    return [args.top_dir / "final.v", args.top_dir / "6_final.spef", args.pol_dir / "final.v",
            args.pol_dir / "6_final.spef"]


def design_env(args, **extra):
    return dict(os.environ, PLATFORM_DIR=str(args.platform), TOP_DIR=str(args.top_dir),
                POL_DIR=str(args.pol_dir), SDC_FILE=str(args.sdc), **extra)
