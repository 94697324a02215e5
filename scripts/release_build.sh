#!/bin/sh
# Usage: scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]
# Checks out COMMIT of this repository into FOLDER, points FOLDER/build at BUILD (default FOLDER/build,
# a folder of its own) and runs make there, by default up to the routed database and its views.
set -eu

if [ $# -lt 2 ]; then
    sed -n 2,4p "$0" | cut -c3-
    exit 2
fi
commit=$1
folder=$2
shift 2
build=${1:-}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] || set -- layout

repository=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)
full=$(git -C "$repository" rev-parse --verify "$commit^{commit}")

# CHECKOUT
# A folder that already holds another commit is refused, so that no result is mixed across releases.
if [ -e "$folder/.git" ]; then
    held=$(git -C "$folder" rev-parse HEAD)
    if [ "$held" != "$full" ]; then
        echo "release_build: $folder holds $held, not $full" >&2
        exit 1
    fi
    if [ -n "$(git -C "$folder" status --porcelain)" ]; then
        echo "release_build: $folder has changes" >&2
        exit 1
    fi
else
    git clone --quiet --no-checkout "$repository" "$folder"
    git -C "$folder" checkout --quiet --detach "$full"
fi

# BUILD FOLDER
if [ -n "$build" ]; then
    mkdir -p "$build"
    if [ -L "$folder/build" ]; then
        rm "$folder/build"
    fi
    if [ -e "$folder/build" ]; then
        echo "release_build: $folder/build exists and is not a link" >&2
        exit 1
    fi
    ln -s "$(cd "$build" && pwd)" "$folder/build"
fi

echo "release_build: commit $full in $folder, make $*"
make -C "$folder" "$@"
