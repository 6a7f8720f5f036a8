# Synthetic scenes

The scene generator draws textured layers that move by known affine motion, so that every pixel of every frame has an exact true displacement. We use the short versions of the scenes to compare the RTL with the model and the full-length versions to measure the accuracy of the model.

## Generator

A scene is a background layer and up to a few object layers, drawn back to front with occlusion. Each layer has its own texture, which is evaluated analytically at real coordinates, so a moved, zoomed or turned layer is drawn without resampling a stored image and without added blur. The texture contains:

- six octaves of gradient noise with cells of 64 down to 2 px, where the three fine octaves are scaled by a slow envelope so that some areas are weakly textured
- discs and turned rectangles with radii of 3 to 18 px, sharp edges and a brightness offset of 25 to 70

A pixel is the mean of four samples at offsets of a quarter pixel, which stands for the area of a sensor pixel. The brightness step (gain and offset) is applied next, then Gaussian noise that is independent per pixel and per frame, and the result is rounded and clipped to 0..255. All random values come from integer hashes of the seed, so the output does not depend on the number of threads.

Between frames t-1 and t a layer moves by

    p(t) = P + z R(a) (p(t-1) - P) + v

where v is the velocity in pixels per frame, z the zoom factor per frame, a the rotation per frame and P the pivot. The pivot of the background stays fixed on the screen. The pivot of an object is its center, which travels with it.

The truth of pixel p in frame t is the displacement d with frame t at p matching frame t-1 at p + d, taken for the front-most layer at p. Content that moves right by 5 px gives d = (-5, 0). The truth is NaN (no truth) in frame 0, where p + d lies outside frame t-1 and where another layer covers p + d in frame t-1. The generator fails, and removes its outputs, when any truth vector lies outside -32..31.75 by -16..15.75 px. It prints the range of the truth and its distribution over 8 by 4 px bins.

## Scene files

A scene file has one key per line, and `#` starts a comment. Positions and sizes are fractions of the image width and height, so the same file gives the short and the full-length version. Velocity keys are interpolated linearly in time, where time runs from 0 at frame 0 to 1 at the last frame, and frame t uses the value at t / (frames - 1).

| Key | Values | Meaning |
| --- | --- | --- |
| `seed` | n | Seed of the noise and of the layer textures |
| `size` | width height | Short version |
| `frames` | n | Frames of the short version |
| `full_size` | width height | Full-length version, selected by `--full` |
| `full_frames` | n | Frames of the full-length version |
| `noise` | sigma | Standard deviation of the noise in gray levels |
| `brightness_step` | time gain offset | From this time on, a pixel becomes gain x value + offset |
| `layer` | name | Starts a layer. The first layer covers the whole image. |
| `rect`, `ellipse` | cx cy w h | Shape of an object layer |
| `pivot` | x y | Pivot at frame 0 instead of the default |
| `texture` | n | Texture seed, otherwise derived from `seed` and the layer number |
| `mean`, `contrast`, `shapes` | value | Mean level (118), contrast scale (1) and scale of the sharp shapes (1) |
| `key` | time vx vy zoom rotate | Motion key, with rotate in degrees per frame, counterclockwise on the screen |

The width must be a multiple of 32 and the height a multiple of 4, so that every pyramid level is a multiple of 8 wide. The RTL needs the full width of 1280 because its tiles are 320 columns wide, and at least 64 lines.

The outputs are `NAME.seq` (header `FLOWSEQ <width> <height> <frames>` and raw 8-bit frames) and `NAME.truth` (header `FLOWTRUTH <width> <height> <frames>`, then dx and dy as little-endian float32 for every pixel of every frame).

    scenegen [--full] [--size W H] [--frames N] [--seed N] [--jobs N] SCENE OUTPUT

## Test scenes

Every scene in `tests/cases` is 1280x64 with 4 frames in its short version and 1280x800 with 60 frames in its full-length version.

| Scene | Motion | Noise sigma |
| --- | --- | --- |
| `translate` | Global translation whose velocity sweeps -31.5..31.5 px in x and -15.5..15.5 px in y | 2.0 |
| `objects` | Four objects (fast slab, diagonal disc, turning panel, zooming disc) over a panning background | 2.0 |
| `zoom` | Zoom of up to 3.9% per frame about the center, with a 7 px horizontal sweep | 1.5 |
| `rotate` | Rotation of up to 1.3 degrees per frame about the center, with a 22 px horizontal sweep | 2.5 |
| `brightness` | Diagonal pan with two objects and a step of x1.15 + 12 from frame 30 | 3.0 |

## Accuracy check

The accuracy tool runs `flow::Sequencer` over each sequence with the reset configuration and compares the level-0 output of every valid frame with the truth. A vector counts when its pixel is textured (confidence code 2 or higher) and has truth. It is within one pixel when the Euclidean distance between (vx/4, vy/4) and the truth is at most 1 px. The check passes when at least 90% of the counted vectors of all sequences together are within one pixel.

The check also requires the confidence code to be ordered. On every sequence, the share within one pixel of each code from 2 to 7 must be at least that of every lower code that has vectors. The summary prints the share and the count of vectors per code and sequence.

The misses are reported per sequence by zone, confidence code, error size, frame and 80x80 tile, with the 20 worst (at most one per frame and tile). The zones are:

- border, where the candidate bounds of level 0 are cut by the image (32 px from the left and right edges, 16 px from the top and bottom)
- boundary, within 4 px of a truth discontinuity (a step of more than 0.5 px between neighbors, or truth next to no truth)
- interior, all other pixels

The exit status is 0 on a pass, 1 when the overall share is below the limit, 2 when a sequence cannot be checked (a missing or truncated file, a size mismatch, a frame after the first without valid output, or no counted vector) and 3 when the share is met but a code is less reliable than a lower one.

## Make targets

`scenes/Makefile` builds into `build/scenes` by default, and `scenes/scenes.mk` can be included from another makefile. Every target is redone when the content of one of its inputs changes (scene file, source, model header or library, tool binary), because the rules compare SHA-256 hashes kept in `build/scenes/hash` rather than dates.

| Target | Result |
| --- | --- |
| `scenes-tools` | `scenegen` and `accuracy`, after `make -C model` |
| `scenes-short` | `build/scenes/short/NAME.seq` and `.truth` |
| `scenes-full` | `build/scenes/full/NAME.seq` and `.truth` |
| `scenes-accuracy` | `scenes-selftest`, then `build/scenes/full/accuracy.txt`, and `accuracy.pass` only when the check passes |
| `scenes-selftest` | Runs the check on the short `translate` scene with the true truth and with every sign flipped, and passes only when the first passes and the second fails with status 1 |

The five full-length sequences take about 2.8 GB (61 MB of luma and 492 MB of truth each), so they are made on demand and not kept in the repository.
