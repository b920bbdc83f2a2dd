"""Picture of the supply mesh from a DEF: M7, M8 and M9 supply wires over the SRAM outlines."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

COLOURS = {'M7': 0x43a047, 'M8': 0x1e88e5, 'M9': 0xe53935, 'M4': 0xb0b0b0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--window', help='x0,y0,x1,y1 in um; the whole die by default')
    args = parser.parse_args()

    platform = os.environ['PLATFORM_DIR']
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (sorted(glob.glob(f'{platform}/lef/asap7_tech_1x_*.lef'))
                        + [f'{platform}/lef/fakeram_256x64.lef', f'{platform}/lef/fakeregfile_128x64.lef']
                        + sorted(glob.glob(f'{platform}/lef/asap7sc7p5t_28_*_1x_*.lef')))
    config.produce_routing = False
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_cell_outlines = False
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_labels = False
    # the SRAMs' M4 obstructions stand for their outlines
    config.produce_obstructions = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ''
        key = next((k for k in COLOURS if name.startswith(k)), None)
        node.visible = key is not None and (name == 'M4.OBS' if key == 'M4' else name in (key, key + '.VIA'))
        if key:
            node.fill_color = node.frame_color = COLOURS[key]
            node.dither_pattern = 0 if key == 'M4' else 1
        view.set_layer_properties(layers, node)
        layers.next()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    box = layout.top_cell().dbbox() if not args.window else db.DBox(*(float(v) for v in args.window.split(',')))
    view.zoom_box(box)
    view.save_image(args.output, args.width, int(args.width * box.height() / box.width()))


if __name__ == '__main__':
    main()
