import pya

COLOURS = {
    "die": 0xd0d0d0,
    "core": 0x808080,
    "pad": 0x9a7b4f,
    "macro": 0x4f6d9a,
    "cell_other": 0xcfcfcf,
    "cell_u_resampler": 0xe41a1c,
    "cell_u_sync_slicer": 0xff7f00,
    "cell_u_line_lock": 0xffbf00,
    "cell_u_video_timing": 0xa65628,
    "cell_u_equalizer": 0x4daf4a,
    "cell_u_chroma_demod": 0x984ea3,
    "cell_u_comb_filter": 0x377eb8,
    "cell_u_output_formatter": 0xf781bf,
    "cell_u_video_out": 0xe7298a,
    "cell_u_mbist": 0x1b9e77,
    "cell_u_reg_file": 0x66a61e,
    "cell_u_spi_slave": 0x66a61e,
    "cell_u_adc_fifo": 0x000000,
    "cell_u_adc_capture": 0x000000,
    "spare": 0x00b0b0,
    "spare_used": 0xd00000,
    "wire": 0xd00000,
}

# Spare cells are drawn 12 um larger on each side, so that each group shows at the picture's scale. Spares in
# use and the nets of a change are red.
SPARE_MARGIN = 12000

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec_chip")
layers = {}
order = ["die", "core", "cell_other", "pad", "macro"]
last = ["spare", "spare_used", "wire"]

with open(boxes_path) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in COLOURS:
            kind = "cell_other"
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        if kind == "wire":
            ends = [pya.Point(int(x0), int(y0)), pya.Point(int(x1), int(y1))]
            top.shapes(layers[kind]).insert(pya.Path(ends, 3000))
            continue
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1], 4000))
        elif kind in ("spare", "spare_used"):
            top.shapes(layers[kind]).insert(box.enlarged(SPARE_MARGIN, SPARE_MARGIN))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind in order + sorted(k for k in layers if k not in order + last) + last:
    if kind not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0@1"
    node.source_layer = layers[kind] + 1
    node.source_datatype = 0
    node.fill_color = COLOURS[kind]
    node.frame_color = COLOURS[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
