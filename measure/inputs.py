# ------------------------------------------------------------------
# inputs.py  loading and error exits shared by the measures
# ------------------------------------------------------------------

import argparse
import os
import shutil
import sys

from dft_spec import Spec, SpecError
from liberty import Library, LibertyError
from netlist import NetlistError, read_verilog
from scandef import ScandefError

INPUT_ERRORS = (SpecError, LibertyError, NetlistError, ScandefError)

EXIT_CLEAN = 0
EXIT_FINDINGS = 1
EXIT_INPUT = 2
EXIT_TOOL = 3


class ToolError(Exception):
    pass


def help_parser(usage):
    """Argument parser whose help is the first block of usage plus the text after it."""
    first, _, rest = usage.partition("\n\n")
    return argparse.ArgumentParser(usage=first, description=rest,
                                   formatter_class=argparse.RawDescriptionHelpFormatter)


def load(spec_path, netlist_path, liberty=None):
    spec = Spec(spec_path)
    library = Library(liberty or spec.liberty)
    design = read_verilog(netlist_path, spec.design)
    design.connect(library)
    return spec, library, design


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise ToolError(f"{name} is not on PATH")
    return path


def run(main):
    """Call main() and turn its errors into the measures' exit codes."""
    program = os.path.basename(sys.argv[0])
    try:
        code = main()
    except INPUT_ERRORS as error:
        print(f"{program}: error: {error}", file=sys.stderr)
        code = EXIT_INPUT
    except ToolError as error:
        print(f"{program}: tool failure: {error}", file=sys.stderr)
        code = EXIT_TOOL
    sys.exit(code)
