#!/usr/bin/env bash
# Trial of the derivative with its track port buffers beside their pins
# (design review H14), in a work tree of its own with the change of
# runs/trials/port_buffers.patch. Nothing it builds is part of a release.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$root/build/trial-port-buffers

# WORK TREE
rm -rf "$tree"
git -C "$root" worktree prune
git -C "$root" worktree add --detach "$tree" HEAD
git -C "$tree" apply "$root/runs/trials/port_buffers.patch"

# DERIVATIVE, ITS CHECKS AND VIEWS
make -C "$tree" --no-print-directory portrait-final
make -C "$tree" --no-print-directory portrait-checks portrait-handoff
