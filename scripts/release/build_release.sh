#!/usr/bin/env bash
# Builds a past release from its own commit, in a folder outside the checkout,
# and compares its final netlists and DEFs with the checksums that the release
# gave. The flow repeats exactly only at the thread count the release used.
set -euo pipefail

version=${1:?usage: build_release.sh VERSION [FOLDER]}
folder=${2:-/var/cache/zilinar-release-$version}
root=$(cd "$(dirname "$0")/../.." && pwd)
sums=$root/runs/release-$version.sha256

case $version in
  1.0) commit=9e454ea; goal="final handoff" ;;
  1.1) commit=a66ba35; goal="final handoff eco" ;;
  2.0) commit=6ac8520; goal="final handoff" ;;
  *) echo "FAIL no release $version"; exit 1 ;;
esac
[ -f "$sums" ] || { echo "FAIL $sums is missing"; exit 1; }

# a clean clone at the release's commit
rm -rf "$folder"
mkdir -p "$folder/build"
git clone -q "$root" "$folder/src"
git -C "$folder/src" checkout -q "$commit"
ln -s "$folder/build" "$folder/src/build"
echo "release $version at $(git -C "$folder/src" log --oneline -1 | cut -c1-60)"

# the release's own build, at the release's thread count
start=$(date +%s)
if ! make -C "$folder/src" $goal THREADS=8 > "$folder/make.log" 2>&1; then
  tail -30 "$folder/make.log"
  echo "FAIL make $goal, see $folder/make.log"
  exit 1
fi
echo "make $goal: $(( ($(date +%s) - start) / 60 )) minutes"

# the release's checksums
cd "$folder/src"
if sha256sum -c "$sums"; then
  echo "PASS release $version rebuilt with its release checksums"
else
  echo "FAIL release $version differs from its release checksums"
  exit 1
fi
