# ============================================================================
# handoff_common.py : timer sessions shared by the hand-off checks
# ============================================================================

import os
import subprocess

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# View corner names against the Liberty corners of the kit
LIBRARY_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class CheckError(Exception):
    pass


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                                capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    return result.stdout.strip() or "unknown"


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty {os.path.relpath(path, ROOT)}")
    return path


def timer(script, log_file, environment, timeout):
    """Runs one single-threaded timer session and returns its log text."""
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    settings = dict(os.environ, FLOW_HOME=FLOW_HOME, **environment)
    with open(log_file, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=settings, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timer ran past {timeout} s, see {log_file}")
        except OSError as error:
            raise CheckError(f"cannot run the timer: {error}")
    with open(log_file, errors="replace") as log:
        text = log.read()
    if result.returncode != 0 or "\nDONE" not in text:
        raise CheckError(f"timer session ended with status {result.returncode} before its end, see {log_file}")
    return text
