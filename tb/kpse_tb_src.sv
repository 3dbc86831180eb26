// Kolkwitzia-PSE testbench: source CTUs (images) and prediction-engine jobs.

`timescale 1ns/1ps

package kpse_tb_src_pkg;

  import kpse_tb_pkg::*;

  // image kinds
  localparam int IMG_NOISE   = 0;  // uniform samples
  localparam int IMG_MULTI   = 1;  // offsets at 64, 32, 16 and 8 samples plus noise
  localparam int IMG_BLOCKS  = 2;  // one level an 8x8 block plus a little noise (8x8-heavy)
  localparam int IMG_EXACT   = 3;  // block means 256/512/768, zero-sum isotropic detail
  localparam int IMG_STRIPES = 4;  // block means 256/512/768, zero-sum horizontal stripes
  localparam int IMG_FLAT    = 5;  // constant
  localparam int IMG_RAMP    = 6;  // gradients and a diagonal edge
  localparam int IMG_MIXED   = 7;  // quadrants of different kinds
  localparam int IMG_HBANDS  = 8;  // offsets by rows at 64, 32, 16 and 8 rows plus noise
  localparam int IMG_VBANDS  = 9;  // the same by columns
  localparam int IMG_CHECKER = 10; // checkerboards at 64, 32, 16 and 8 samples: QT ranks first (8x8-heavy)
  localparam int IMG_SYMM    = 12; // block means 256/512/768 with detail symmetric about the
                                   // diagonal: GH = GV in every block and node
  localparam int IMG_RATIO   = 13; // ramps 16k per column and Tk per row in every block: 16 GV = T GH
                                   // in every node (T the parameter), on random block levels
  localparam int IMG_TTBANDS = 11; // a quadrant checker, TT_H bands in each 64x64, BT_H halves in
                                   // the top band and column halves in its lower half
  localparam int IMG_TILES   = 14; // flat 32x32 tiles, 16x16 in the last quadrant, a little noise
  localparam int IMG_TILES16 = 15; // flat 16x16 tiles, a little noise
  localparam int IMG_TTV     = 16; // flat ground and a last 32x32 of flat blocks whose top half
                                   // splits by TT_V alone, into 8x16 columns that split by BT_H
  localparam int IMG_HALVES  = 17; // a bright top half whose quadrants are 0.5 above and below its
                                   // mean, and a dark bottom half in two levels: BT_H ranks first

  function automatic int clip10(int v);
    return (v < 0) ? 0 : (v > 1023) ? 1023 : v;
  endfunction

  class src_ctu;
    logic [79:0] beat[2048];
    logic [7:0]  tuser;
    int          tlast_at;    // beat with src_tlast: 2047, earlier (error) or -1 (missing)
    int          kind;
    int          param;
    string       name;

    function new(int kind, logic [7:0] tuser = 8'hFF, int tlast_at = 2047, int param = 16);
      this.kind = kind;
      this.param = param;
      this.tuser = tuser;
      this.tlast_at = tlast_at;
      this.name = "";
      gen(kind);
    endfunction

    function int last_beat();
      return (tlast_at >= 0 && tlast_at < 2047) ? tlast_at : 2047;
    endfunction

    function bit is_error();
      return tlast_at != 2047;
    endfunction

    function void put(int row, int col, int v);
      beat[row * 16 + col / 8][10 * (col % 8) +: 10] = 10'(v);
    endfunction

    function void gen_exact_block(int by, int bx, bit stripes, int amp);
      int m = 256 * (1 + $urandom_range(0, 2));
      int p[64];
      if (stripes) begin
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          int d = $urandom_range(0, 2 * amp) - amp;
          /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) begin
            p[8 * r + c] = m + d;
            p[8 * (7 - r) + c] = m - d;
          end
        end
      end else begin
        /*verilator unroll_disable*/ for (int k = 0; k < 32; k++) begin
          int d = $urandom_range(0, 2 * amp) - amp;
          p[k] = m + d;
          p[63 - k] = m - d;
        end
      end
      /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
        /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) put(8 * by + r, 8 * bx + c, p[8 * r + c]);
      end
    endfunction

    function void gen_region(int kind, int by0, int bx0, int nb);
      case (kind)
        IMG_NOISE: begin
          int lo = $urandom_range(0, 400);
          int hi = lo + $urandom_range(100, 623);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) put(r, c, $urandom_range(lo, hi));
          end
        end
        IMG_MULTI: begin
          int o64[4], o32[16], o16[64], o8[256];
          int a = $urandom_range(60, 200);
          foreach (o64[i]) o64[i] = $urandom_range(0, 2 * a) - a;
          foreach (o32[i]) o32[i] = $urandom_range(0, a) - a / 2;
          foreach (o16[i]) o16[i] = $urandom_range(0, a) - a / 2;
          foreach (o8[i])  o8[i]  = $urandom_range(0, a / 2) - a / 4;
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int v = 512 + o64[2 * (r / 64) + c / 64] + o32[4 * (r / 32) + c / 32] +
                      o16[8 * (r / 16) + c / 16] + o8[16 * (r / 8) + c / 8] + $urandom_range(0, 40) - 20;
              put(r, c, clip10(v));
            end
          end
        end
        IMG_BLOCKS: begin
          /*verilator unroll_disable*/ for (int by = by0; by < by0 + nb; by++) begin
            /*verilator unroll_disable*/ for (int bx = bx0; bx < bx0 + nb; bx++) begin
              int l = $urandom_range(40, 980);
              /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
                /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) put(8 * by + r, 8 * bx + c, clip10(l + $urandom_range(0, 30) - 15));
              end
            end
          end
        end
        IMG_EXACT, IMG_STRIPES: begin
          int amp = $urandom_range(20, 255);
          /*verilator unroll_disable*/ for (int by = by0; by < by0 + nb; by++) begin
            /*verilator unroll_disable*/ for (int bx = bx0; bx < bx0 + nb; bx++) gen_exact_block(by, bx, kind == IMG_STRIPES, amp);
          end
        end
        IMG_HBANDS, IMG_VBANDS: begin
          int o64[2], o32[4], o16[8], o8[16];
          int a = $urandom_range(80, 200);
          // alternating signs, so that every scale carries a clear gain
          foreach (o64[i]) o64[i] = ((i % 2) ? 1 : -1) * $urandom_range(a / 2, a);
          foreach (o32[i]) o32[i] = ((i % 2) ? 1 : -1) * $urandom_range(a / 4, a / 2);
          foreach (o16[i]) o16[i] = ((i % 2) ? 1 : -1) * $urandom_range(a / 4, a / 2);
          foreach (o8[i])  o8[i]  = ((i % 2) ? 1 : -1) * $urandom_range(a / 8, a / 4);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int u = (kind == IMG_HBANDS) ? r : c;
              int w = (kind == IMG_HBANDS) ? c : r;
              // a weaker step across the bands at 64, so that QT leads at the CTU
              int v = 512 + o64[u / 64] + o32[u / 32] + o16[u / 16] + o8[u / 8] + ((w < 64) ? -a / 3 : a / 3) +
                      $urandom_range(0, 30) - 15;
              put(r, c, clip10(v));
            end
          end
        end
        IMG_CHECKER: begin
          int a[4];
          a[0] = $urandom_range(100, 160); a[1] = $urandom_range(60, 100);
          a[2] = $urandom_range(40, 70);   a[3] = $urandom_range(30, 50);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int v = 512 + $urandom_range(0, 16) - 8;
              /*verilator unroll_disable*/ for (int l = 0; l < 4; l++)
                v += ((((r >> (6 - l)) + (c >> (6 - l))) % 2) == 1) ? a[l] : -a[l];
              put(r, c, clip10(v));
            end
          end
        end
        IMG_TTBANDS: begin
          int c0 = $urandom_range(90, 120), a = $urandom_range(110, 140);
          int b = $urandom_range(55, 70), d = $urandom_range(55, 70);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int rr = r % 64;
              int v = 512 + $urandom_range(0, 8) - 4;
              v += ((((r / 64) + (c / 64)) % 2) == 1) ? c0 : -c0;
              v += (rr < 16 || rr >= 48) ? a : -a;
              if (rr < 8) v += b;
              else if (rr < 16) v += -b + (((c % 64) < 32) ? d : -d);
              put(r, c, clip10(v));
            end
          end
        end
        IMG_SYMM: begin
          /*verilator unroll_disable*/ for (int by = by0; by < by0 + nb; by++) begin
            /*verilator unroll_disable*/ for (int bx = bx0; bx < bx0 + nb; bx++) begin
              int m = 256 * (1 + $urandom_range(0, 2));
              // up to the full range around 512, so that neighbours differ by
              // more than 511 and every bit of the gradient sums is used
              int amp = (m == 512) ? 511 : 255;
              int p[8][8];
              // orbits of (r, c) under the transpose and the point reflection:
              // +d on (r, c) and (c, r), -d on their reflections
              /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
                /*verilator unroll_disable*/ for (int c = r; c < 8; c++) begin
                  if (r + c < 7) begin
                    int d = $urandom_range(0, 2 * amp) - amp;
                    p[r][c] = m + d; p[c][r] = m + d;
                    p[7 - r][7 - c] = m - d; p[7 - c][7 - r] = m - d;
                  end else if (r + c == 7) begin
                    p[r][c] = m; p[c][r] = m;
                  end
                end
              end
              /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
                /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) put(8 * by + r, 8 * bx + c, p[r][c]);
              end
            end
          end
        end
        IMG_RATIO: begin
          int k = $urandom_range(1, 2);
          /*verilator unroll_disable*/ for (int by = by0; by < by0 + nb; by++) begin
            /*verilator unroll_disable*/ for (int bx = bx0; bx < bx0 + nb; bx++) begin
              int m = $urandom_range(0, 1023 - k * (16 * 7 + param * 7));
              /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
                /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
                  put(8 * by + r, 8 * bx + c, m + k * (16 * c + param * r));
              end
            end
          end
        end
        IMG_FLAT: begin
          int v = $urandom_range(0, 1023);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) put(r, c, v);
          end
        end
        IMG_RAMP: begin
          int gx = $urandom_range(0, 6), gy = $urandom_range(0, 6);
          int e = $urandom_range(0, 255);
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int v = 100 + gx * (c % 128) + gy * (r % 128) + (((r + c) > e) ? 200 : 0) + $urandom_range(0, 8);
              put(r, c, clip10(v));
            end
          end
        end
        IMG_TTV: begin
          // block levels of the last 32x32, popped after the flat quadrants
          // have left their allowances to the carry, over a ground of 300
          int level[4][4] = '{'{0, 60, 60, 40}, '{40, 60, 60, 0}, '{200, 200, 200, 200}, '{200, 200, 200, 200}};
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int v = 300;
              if (r >= 96 && c >= 96) v += level[(r - 96) / 8][(c - 96) / 8];
              put(r, c, v);
            end
          end
        end
        IMG_HALVES: begin
          // The quadrant means of the top half truncate by 0.5, which adds
          // about the level to their variance but not to the half's, so the
          // CTU ranks BT_H above QT and the top half's BT_V has a negative gain.
          /*verilator unroll_disable*/ for (int r = 8 * by0; r < 8 * (by0 + nb); r++) begin
            /*verilator unroll_disable*/ for (int c = 8 * bx0; c < 8 * (bx0 + nb); c++) begin
              int v;
              if (r < 64) v = (c < 64) ? 800 + (r + c) % 2 : 800 - (r + c) % 2;
              else v = (c < 64) ? 190 : 210;
              put(r, c, v);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Flat tiles with zero-sum noise of +-1 in each block, so that every
    // block mean is exact and a node inside one tile stays below the
    // flatness threshold.
    function void gen_tiles(bit fine);
      int level[16][16];
      /*verilator unroll_disable*/ for (int by = 0; by < 16; by++) begin
        /*verilator unroll_disable*/ for (int bx = 0; bx < 16; bx++) begin
          int qd = 2 * (by / 8) + bx / 8;
          int side = (fine || qd == 3) ? 2 : 4;
          // one level a tile, drawn at its first block
          if (by % side == 0 && bx % side == 0) begin
            if (fine) level[by][bx] = $urandom_range(40, 980);
            else level[by][bx] = ((qd == 0 || qd == 3) ? 250 : 750) + $urandom_range(0, 300) - 150;
          end else level[by][bx] = level[by - by % side][bx - bx % side];
        end
      end
      /*verilator unroll_disable*/ for (int by = 0; by < 16; by++) begin
        /*verilator unroll_disable*/ for (int bx = 0; bx < 16; bx++) begin
          int p[64];
          /*verilator unroll_disable*/ for (int k = 0; k < 32; k++) begin
            int d = $urandom_range(0, 2) - 1;
            p[k] = level[by][bx] + d;
            p[63 - k] = level[by][bx] - d;
          end
          /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
            /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) put(8 * by + r, 8 * bx + c, p[8 * r + c]);
          end
        end
      end
    endfunction

    function void gen(int kind);
      foreach (beat[i]) beat[i] = {$urandom, $urandom, $urandom};
      if (kind == IMG_TILES || kind == IMG_TILES16) gen_tiles(kind == IMG_TILES16);
      else if (kind == IMG_MIXED) begin
        int kinds[4] = '{IMG_MULTI, IMG_NOISE, IMG_RAMP, IMG_BLOCKS};
        kinds.shuffle();
        /*verilator unroll_disable*/ for (int qd = 0; qd < 4; qd++) gen_region(kinds[qd], 8 * (qd / 2), 8 * (qd % 2), 8);
      end else gen_region(kind, 0, 0, 16);
    endfunction
  endclass

  // one outstanding request of the prediction engine
  class pe_job;
    logic [31:0] req;
    ctu_model    m;
    int          rec;
    int          nbeats;
    int          beat;
    longint      t_ready;
    int          amp;
    bit          extreme;     // residuals of 1023 and -1024 in a bent pattern: the largest SATD
    bit          pattern;     // the run's block pattern, its sign drawn per block
    int          sign;
    int          rate;
    longint      satd;
    int          blk[64];
    // beat on the link
    int          res[16];
  endclass

endpackage
