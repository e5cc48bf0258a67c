# Highlights and labels are drawn only with the viewer's window open, so this session opens
# one on the offscreen platform. It stands apart from tools.mk, whose content every layout
# stage's stamp holds.
run_view_window = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads 1 -gui -exit $(1) > $(2) 2>&1
