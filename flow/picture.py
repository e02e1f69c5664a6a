# Renders the routed GDS to the small layout picture in runs/.
# Run with: klayout -b -r flow/picture.py -rd input=GDS -rd output=PNG
import klayout.lay as lay

SIZE = 900
SHOWN = {
    (8, 0): 0x2f6fd0,    # Metal1
    (10, 0): 0xd04f2f,   # Metal2
    (30, 0): 0x2fa04f,   # Metal3
    (50, 0): 0xc0a020,   # Metal4
    (67, 0): 0x9040c0,   # Metal5
    (126, 0): 0x808080,  # TopMetal1
    (134, 0): 0x505050,  # TopMetal2
}

view = lay.LayoutView()
view.load_layout(input, True)
view.clear_layers()
for (layer, datatype), color in SHOWN.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(output, SIZE, SIZE)
print("wrote %s" % output)
