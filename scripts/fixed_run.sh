#!/usr/bin/env bash
# Flow step under a fixed path and environment

# The tree builder and some repair steps order choices by memory address, so a step's result moved with the size of
# the environment and with the length of the checkout's path. Each step therefore runs in a mount namespace of its
# own, which shows the checkout and the build folder at one fixed path, with address randomization off and with an
# environment of fixed content padded to a fixed size. Arguments that name the checkout or the build folder are
# rewritten to the fixed path.
set -euo pipefail

fixed=/tmp/cesena_ulf_flow
environment_size=8192
root=$(pwd -P)
build=$(readlink -f build)

if [ ! -d "$build" ]; then
  echo "fixed_run: no build folder at $root/build" >&2
  exit 1
fi
mkdir -p "$fixed/src" "$fixed/build"

# Rewrite paths into the fixed tree
arguments=()
for argument in "$@"; do
  argument=${argument//"$root/build"/"$fixed/build"}
  argument=${argument//"$build"/"$fixed/build"}
  argument=${argument//"$root"/"$fixed/src"}
  arguments+=("$argument")
done

# Keep only what the tools read, then pad the environment to a fixed size
variables=(
  "HOME=$HOME"
  "PATH=$PATH"
  "LANG=C.UTF-8"
  "TERM=xterm"
  "TMPDIR=/tmp"
  "PDK_ROOT=$PDK_ROOT"
  "FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}"
  "PYTHON_EXE=${PYTHON_EXE:-python3}"
)
if [ -n "${PYENV_ROOT:-}" ]; then
  variables+=("PYENV_ROOT=$PYENV_ROOT")
fi
used=0
for variable in "${variables[@]}"; do
  used=$((used + ${#variable} + 1))
done
prefix="ULF_PADDING="
padding=$((environment_size - used - ${#prefix} - 1))
if [ "$padding" -lt 0 ]; then
  echo "fixed_run: the environment takes $used bytes, over $environment_size" >&2
  exit 1
fi
variables+=("$prefix$(printf '%*s' "$padding" '' | tr ' ' x)")

# Run in a mount namespace that binds the checkout and the build folder to the fixed path
exec unshare --mount --propagation private -- /bin/bash -c '
  set -e
  mount --bind "$1" "$3/src"
  mount --bind "$2" "$3/build"
  shift 3
  cd /
  exec "$@"
' fixed_run "$root" "$build" "$fixed" env -i "${variables[@]}" setarch -R "${arguments[@]}"
