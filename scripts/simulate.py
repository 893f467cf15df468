# Simulation runs of the check scripts
import shlex
import subprocess
import time
from pathlib import Path


def write_file_list(path, files):
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise FileNotFoundError("missing sources: " + ", ".join(str(name) for name in missing))
    Path(path).write_text("".join(f"{name}\n" for name in files))


def run(template, top, file_list, plusargs, log_path, prefix):
    """Run the simulator command TEMPLATE, whose {top} and {files} name the
    bench and its file list, with PLUSARGS after it. Lines that start with
    PREFIX are shown as they arrive; the whole output goes to LOG_PATH."""
    if "{top}" not in template or "{files}" not in template:
        raise ValueError(f"simulator command lacks {{top}} or {{files}}: {template}")
    command = shlex.split(template.replace("{top}", top).replace("{files}", str(file_list)))
    command += list(plusargs)
    print(f"{prefix} running {shlex.join(command)}", flush=True)
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"{prefix} the simulator does not start: {error}", flush=True)
            return 127, lines
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(prefix):
                print(line.rstrip("\n"), flush=True)
        status = process.wait()
    print(f"{prefix} simulation ended with status {status} after {time.monotonic() - start:.0f} s, log {log_path}", flush=True)

    # Show the simulator's own last words when it failed
    if status != 0:
        for line in [line for line in lines if not line.startswith(prefix)][-10:]:
            print(f"{prefix} | {line}", flush=True)
    return status, lines
