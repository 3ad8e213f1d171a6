# -----------------------------------------------------------------------------
# spef_net_removed.awk    parasitics without one net's D_NET
# -----------------------------------------------------------------------------

# awk -v net=NAME -f spef_net_removed.awk IN.spef > OUT.spef

/^\*NAME_MAP/ {
  mapping = 1
}

mapping && $2 == net {
  index_of_net = $1
}

/^\*D_NET / {
  mapping = 0
  skipping = ($2 == index_of_net || $2 == net)
  if (skipping) {
    removed++
  }
}

!skipping {
  print
}

/^\*END/ {
  skipping = 0
}

END {
  if (removed != 1) {
    print "no D_NET of " net " found" > "/dev/stderr"
    exit 1
  }
}
