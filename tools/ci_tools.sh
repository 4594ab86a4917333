# =============================================================================
# ci_tools.sh  Presence of the project's installed tools
# =============================================================================

for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed on this machine"
    exit 1
  fi
done
