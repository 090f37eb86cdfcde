# Extracted parasitics and hand-off views
