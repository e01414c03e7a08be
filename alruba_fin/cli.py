"""Command line of alruba-fin."""

import argparse
import sys
import traceback

from . import __version__
from .context import InputError, StepError

INPUT_ERROR = 2
TOOL_ERROR = 1


class _Parser(argparse.ArgumentParser):
    def error(self, message):
        raise InputError(message)


def parser():
    top = _Parser(prog="alruba-fin", description="Post-route finishing of routed "
                  "IHP SG13G2 blocks: antenna repair, via doubling and density fill under "
                  "a timing guard.")
    top.add_argument("--version", action="version", version=f"alruba-fin {__version__}")
    commands = top.add_subparsers(dest="command", required=True, parser_class=_Parser)
    run = commands.add_parser("run", help="finish a block into a new output folder")
    run.add_argument("config", help="block settings file (TOML)")
    replay = commands.add_parser("replay", help="apply a change list to a fresh copy of "
                                 "the block it was made on")
    replay.add_argument("changes", help="change list (changes.jsonl)")
    replay.add_argument("database", help="the routed database the list was made on")
    replay.add_argument("--out", required=True, help="new or empty output folder")
    replay.add_argument("--config", help="block settings file that names the LEF, GDS and "
                        "layer map files (default: the flow's ihp-sg13g2 platform)")
    return top


def main(argv=None):
    try:
        arguments = parser().parse_args(argv)
        from . import run

        if arguments.command == "run":
            return run.run(arguments.config)
        settings = None
        if arguments.config:
            from . import config

            settings = config.load_settings(arguments.config, check_output=False)
        return run.replay(arguments.changes, arguments.database, arguments.out, settings)
    except InputError as error:
        print(f"alruba-fin: error: {error}", file=sys.stderr, flush=True)
        return INPUT_ERROR
    except StepError as error:
        print(f"alruba-fin: failed: {error}", file=sys.stderr, flush=True)
        return TOOL_ERROR
    except KeyboardInterrupt:
        print("alruba-fin: interrupted", file=sys.stderr, flush=True)
        return TOOL_ERROR
    except Exception as error:
        traceback.print_exc()
        print(f"alruba-fin: crashed: {type(error).__name__}: {error}", file=sys.stderr,
              flush=True)
        return TOOL_ERROR
