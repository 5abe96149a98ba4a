# HAND-OFF
handoff: layout
