// ============================================================================
// ccu_stimulus_pkg.sv   Sphere and primitive generators of the testbench
// ============================================================================

`ifndef CCU_STIMULUS_PKG_SV
`define CCU_STIMULUS_PKG_SV

package ccu_stimulus_pkg;

  import ccu_ref_pkg::*;

  // Kept in a class because its methods are compiled once rather than at
  // every call site
  class stimulus;

    static camera_t aim_camera;

    // Sphere whose centre projects to pixel (u, v) at raw depth z, with a
    // radius of about radius_px pixels
    static function automatic sphere_t aim(input int u, input int v, input int z,
                                           input int radius_px);
      sphere_t s;
      s.x = int'((longint'(u * 16 - aim_camera.cx) * z) / aim_camera.fx);
      s.y = int'((longint'(v * 16 - aim_camera.cy) * z) / aim_camera.fy);
      s.z = z;
      s.r = int'((longint'(radius_px) * z * 16) / aim_camera.fx);
      return s;
    endfunction

    // Depth 1.5 to 30 m, radius mostly below 30 px and up to 300 px, a few
    // early blocks
    static function automatic sphere_t random_sphere();
      sphere_t s;
      int      pick;
      int      radius;
      pick   = $urandom_range(99);
      radius = (pick < 70) ? $urandom_range(30, 1) :
               (pick < 95) ? $urandom_range(120, 30) : $urandom_range(300, 120);
      pick   = $urandom_range(99);
      s = aim($urandom_range(1279), $urandom_range(799), $urandom_range(7680, 400), radius);
      if (pick < 3)
        s.r = -$urandom_range(50, 1);
      else if (pick < 6)
        s.z = s.r + $urandom_range(80, 0);
      return s;
    endfunction

    // A sphere of the wanted class against a stored frame, after a few tries
    static function automatic sphere_t sphere_of_class(input sphere_class_t want,
                                                       input camera_t cam, input int frame);
      sphere_t s;
      for (int attempt = 0; attempt < 40; attempt++) begin
        s = random_sphere();
        if (frame == 0 || classify(cam, s, frame % SLOTS) == want)
          return s;
      end
      return s;
    endfunction

    static function automatic logic [511:0] pack_prim(input sphere_t spheres [8]);
      logic [511:0] data;
      foreach (spheres[k])
        data[64*k +: 64] = pack_sphere(spheres[k]);
      return data;
    endfunction

    // Clear before a chosen index, blocked at it, anything after
    static function automatic logic [511:0] random_prim(input camera_t cam, input int frame);
      sphere_t spheres [8];
      int      block_at;
      block_at = $urandom_range(8);
      foreach (spheres[k]) begin
        if (k < block_at)
          spheres[k] = sphere_of_class(MUST_CLEAR, cam, frame);
        else if (k == block_at)
          spheres[k] = sphere_of_class(MUST_BLOCK, cam, frame);
        else
          spheres[k] = random_sphere();
      end
      return pack_prim(spheres);
    endfunction

  endclass

endpackage

`endif
